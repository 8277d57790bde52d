category,group,level,cells,internal_w,switching_w,leakage_w,total_w
flops,,,5959,0.011494408750302387,0.0002605056764841459,4.145095504948237e-06,0.011759059520844772
clock buffers,,,1343,0.003953939437689069,0.00370368069011473,6.345552244352293e-07,0.007658254804024711
bank clock gates,,,474,0.0007955668733075072,1.4914118313225089e-05,1.999633457983041e-07,0.0008106809485752819
clock controllers' gates and muxes,,,5,1.2422843155945884e-05,2.530414197110531e-05,1.7360398396615295e-09,3.772871991714055e-05
combinational logic,,,21940,0.0003995304317263417,0.0005951727070068412,2.8430697893676304e-06,0.0009975462083021205
SRAMs,,,10,0.0006084703952673465,1.6579987640596983e-06,1.6831317850574123e-06,0.0006118115269799773
"fill, decap, antenna and tie cells",,,102022,-2.0724096991936848e-10,0.0,6.134432215103725e-05,6.134411491006721e-05
flops,u_switch.u_slice*,clk_sys,1528,0.002555919201435941,9.348514048404533e-05,1.07665235293819e-06,0.0026504809954062125
flops,u_switch.u_route,clk_sys,493,0.001089922607404592,2.5807726804910613e-06,3.3244131714127434e-07,0.0010928358164479235
flops,u_switch.u_scheduler,clk_sys,425,0.001492750975501167,1.598534897898768e-05,2.8220011266677503e-07,0.0015090185120496535
flops,u_switch.u_crossbar*,clk_sys,264,0.0005975623986618217,1.9217335391601836e-05,1.809834846433489e-07,0.0006169607194834725
flops,g_port*.u_tx.u_fifo storage,clk_sys,1152,0.00018043775922294003,2.3821037587745675e-06,8.227431355645187e-07,0.00018364260609615712
flops,g_port*.u_tx other,clk_sys,640,0.002222900046152443,1.6958896772629323e-05,4.4714083702324103e-07,0.0022403060895612725
flops,g_port*.u_tx other,clk_tx,688,0.0028999861076499656,0.00010968306292646196,4.849919190141883e-07,0.0030101541674412147
flops,u_regs,clk_sys,606,5.191058011755345e-05,6.775155775295971e-08,4.0713032373185243e-07,5.2385461737802785e-05
flops,u_axi,clk_cfg,145,0.0003116061532182357,1.444100892131206e-07,1.003898170148787e-07,0.000311850954858528
flops,other,clk_cfg,4,1.0748670774773927e-05,1.3837601897659368e-10,2.553327826948504e-09,1.0751362424343824e-05
flops,other,clk_sys,2,1.0570906397333601e-05,1.459446175022805e-10,1.2751749656203515e-09,1.0572327482805122e-05
flops,other,clk_sys above the controllers,5,2.9700679988309275e-05,2.593992711602544e-10,2.6246184670064565e-09,2.9703564450755948e-05
flops,other,clk_tx,2,1.072681334335357e-05,8.543063825805497e-11,1.344469147124272e-09,1.0728243523772107e-05
flops,other,clk_tx above the controllers,5,2.966585043395753e-05,2.246936421645973e-10,2.6246148032704752e-09,2.9668699880858185e-05
clock buffers,clk_cfg,level 15,1,9.557932116877055e-07,2.1559768015322334e-07,1.815447514541546e-10,1.1715724212990608e-06
clock buffers,clk_cfg,level 14,1,9.604788147044019e-07,2.2646291597538948e-07,1.815447514541546e-10,1.1871233027704875e-06
clock buffers,clk_cfg,level 13,1,9.621759318179102e-07,2.771810727608681e-07,1.815447514541546e-10,1.2395386193020386e-06
clock buffers,clk_cfg,level 12,1,9.61368641583249e-07,2.626808850436646e-07,1.815447514541546e-10,1.2242311413501739e-06
clock buffers,clk_cfg,level 11,1,9.60250076786906e-07,2.2428463353207917e-07,1.815447514541546e-10,1.1847163250422454e-06
clock buffers,clk_cfg,level 10,1,9.608598929844447e-07,2.3509298330282036e-07,1.815447514541546e-10,1.196134462588816e-06
clock buffers,clk_cfg,level 9,1,9.61066461968585e-07,2.436933925764606e-07,1.815447514541546e-10,1.2049414408465964e-06
clock buffers,clk_cfg,level 8,1,9.605660125089344e-07,2.297626053859858e-07,1.815447514541546e-10,1.1905101473530522e-06
clock buffers,clk_cfg,level 7,1,9.601927786206943e-07,2.1490821211500588e-07,1.815447514541546e-10,1.1752825912481057e-06
clock buffers,clk_cfg,level 6,1,9.605626019038027e-07,2.2324393000872078e-07,1.815447514541546e-10,1.1839880471598008e-06
clock buffers,clk_cfg,level 5,1,9.95370442069543e-07,1.3310965414348175e-06,1.815447514541546e-10,2.3266484276973642e-06
clock buffers,clk_cfg,level 4,1,7.280706086021382e-06,4.168077339272713e-06,1.385387582431008e-09,1.1450168130977545e-05
clock buffers,clk_cfg,level 3,1,7.423637271131156e-06,8.286469892482273e-06,1.385387582431008e-09,1.5711493688286282e-05
clock buffers,clk_cfg,level 2,4,2.922164230767521e-05,2.037173635471845e-05,5.541550329724032e-09,4.959891884936951e-05
clock buffers,clk_cfg,level 1,19,7.360337053796684e-05,4.803115325557883e-05,1.3853811875463862e-08,0.00012164837471573264
bank clock gates,clk_sys,level 2,474,0.0007955668733075072,1.4914118313225089e-05,1.999633457983041e-07,0.0008106809485752819
clock buffers,clk_sys,level 7,1,1.4801322322455235e-05,2.3813972802599892e-05,1.385387582431008e-09,3.861668301397003e-05
clock buffers,clk_sys,level 6,3,3.645496053650277e-05,2.906170175265288e-05,3.4634654033638412e-09,6.55201292829588e-05
clock buffers,clk_sys,level 5,5,5.261398064249079e-05,7.748203552182531e-05,4.848845880367492e-09,0.0001301008687732974
clock buffers,clk_sys,level 4,15,0.00020724902924484923,0.0002590606482044677,1.9395419048606755e-08,0.0004663290801545372
clock buffers,clk_sys,level 3,91,0.0007745906550553627,0.0007283800528057327,7.273257451867465e-08,0.0015030434778964263
clock buffers,clk_sys,level 2,118,0.0004280274333723355,0.00023977114597073523,3.980780216572555e-08,0.0006678383979306091
clock buffers,clk_sys,level 1,906,0.0009354643053813838,0.0014110473452069172,3.3541138011461413e-07,0.0023468470739058667
clock buffers,clk_tx,level 8,2,2.9962371627334505e-05,2.4340379241039045e-05,2.770789819805941e-09,5.4305523008224554e-05
clock buffers,clk_tx,level 7,4,5.8041148804477416e-05,3.0247768336266745e-05,5.541579639611882e-09,8.829446051095147e-05
clock buffers,clk_tx,level 6,5,7.178885880421149e-05,3.3168401500915934e-06,6.926974549514853e-09,7.511262447223999e-05
clock buffers,clk_tx,level 5,7,3.850910593428125e-05,1.0150842427947282e-05,3.6785175322462393e-09,4.866362564825977e-05
clock buffers,clk_tx,level 4,7,2.7005117772205267e-05,3.997068887429123e-05,2.4746681648313285e-09,6.697828052892874e-05
clock buffers,clk_tx,level 3,10,0.0001252902882242779,7.81053523439823e-05,1.1957398779460782e-08,0.00020340760102044442
clock buffers,clk_tx,level 2,23,0.00030786894694756484,0.000168579749924902,2.9274831656045386e-08,0.0004764779837387323
clock buffers,clk_tx,level 1,101,0.0006431182559936133,0.0004398111980208341,6.03320142178454e-08,0.0010829898155861883
clock buffers,clk_cfg above the controllers,trunk,1,7.1841614044387825e-06,2.8440447863431473e-07,1.385387582431008e-09,7.469951015082188e-06
clock buffers,clk_sys above the controllers,trunk,2,2.201310962846037e-05,1.6957178104348714e-05,2.0780778209328332e-09,3.8972366382949986e-05
clock buffers,clk_tx above the controllers,trunk,3,3.665134454422514e-05,3.022371674887836e-05,3.4634837775548988e-09,6.68785269226646e-05
clock buffers,scan_clk above the controllers,trunk,3,9.177000379168021e-06,8.534227504242153e-06,3.463496545119682e-09,1.7714691921355552e-05
