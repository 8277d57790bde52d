category,group,level,cells,internal_w,switching_w,leakage_w,total_w
flops,,,5959,0.011487128427173143,0.0002746182992211972,4.148561732364442e-06,0.01176589528236871
clock buffers,,,1288,0.00377756995253109,0.003892152646872815,6.311545214798819e-07,0.00767035388598325
bank clock gates,,,458,0.0007704244586648201,1.6703886535018864e-05,1.9320996161309445e-07,0.000787321551115383
clock controllers' gates and muxes,,,5,1.239657558471663e-05,2.1857932466673446e-05,1.7360398396615295e-09,3.425624242936465e-05
combinational logic,,,22471,0.00043262298695834634,0.0009515768302729537,2.9000560423479704e-06,0.0013870998730941865
SRAMs,,,10,0.0006084703952673465,1.5756037434755399e-06,1.6831317850574123e-06,0.0006117291224398969
"fill, decap, antenna and tie cells",,,59888,-1.9121174258298779e-10,0.0,2.6258787416904607e-05,2.625859620516589e-05
spare cells,,,480,0.0,0.0,7.470831921846388e-08,7.470831921846388e-08
flops,u_switch.u_slice*,clk_sys,1528,0.0025419419789187714,0.0001187572325788977,1.0777014821106157e-06,0.002661776907878277
flops,u_switch.u_route,clk_sys,493,0.0010919616218627581,3.394877122808726e-06,3.340173723165307e-07,0.0010956905161805253
flops,u_switch.u_scheduler,clk_sys,425,0.0014927594131872723,2.166472414760756e-05,2.836100783665252e-07,0.001514707736459453
flops,u_switch.u_crossbar*,clk_sys,264,0.0005992968738173232,2.0398862037682153e-05,1.8186677386289318e-07,0.0006198776022063868
flops,g_port*.u_tx.u_fifo storage,clk_sys,1152,0.0001824258835618764,1.9471741608823034e-06,8.189181117668198e-07,0.0001851919759765508
flops,g_port*.u_tx other,clk_sys,640,0.0022222854565638883,1.60831601479193e-05,4.4717947567107785e-07,0.0022388157998007863
flops,g_port*.u_tx other,clk_tx,688,0.002901536516901615,9.193064404483878e-05,4.842822978190497e-07,0.002993951448388543
flops,u_regs,clk_sys,606,5.165166973730706e-05,1.8887440985521087e-07,4.1034161668562774e-07,5.225088628968422e-05
flops,u_axi,clk_cfg,145,0.00031163044400273066,2.5036242532611164e-07,1.0028615232693383e-07,0.0003119810940006573
flops,other,clk_cfg,4,1.0739565141193452e-05,1.5407097819775117e-10,2.553327826948504e-09,1.074227225217328e-05
flops,other,clk_sys,2,1.0690433100535301e-05,1.1498836952061886e-10,1.2777218172388416e-09,1.0691825991671067e-05
flops,other,clk_sys above the controllers,5,2.9798517516610445e-05,1.1621351311830175e-09,2.6246184670064565e-09,2.9802304197801277e-05
flops,other,clk_tx,2,1.074224473995855e-05,6.249033894512035e-10,1.2780885239038753e-09,1.074414785762201e-05
flops,other,clk_tx above the controllers,5,2.9667808121303096e-05,3.32047511014677e-10,2.6246148032704752e-09,2.967076488857856e-05
clock buffers,clk_cfg,level 14,1,9.561987326378585e-07,2.2466089433237357e-07,1.815447514541546e-10,1.1810411706392188e-06
clock buffers,clk_cfg,level 13,1,9.604167416910059e-07,2.2630194962403039e-07,1.815447514541546e-10,1.1869002491948777e-06
clock buffers,clk_cfg,level 12,1,9.605176956029027e-07,2.24512575641711e-07,1.815447514541546e-10,1.1852117722810362e-06
clock buffers,clk_cfg,level 11,1,9.60628653956519e-07,2.2743635952338082e-07,1.815447514541546e-10,1.188246528727177e-06
clock buffers,clk_cfg,level 10,1,9.622419838706264e-07,2.793462385852763e-07,1.815447514541546e-10,1.241769837179163e-06
clock buffers,clk_cfg,level 9,1,9.602282489140634e-07,2.2678835875922232e-07,1.815447514541546e-10,1.1871981087097083e-06
clock buffers,clk_cfg,level 8,1,9.607905440134346e-07,2.3357989675787394e-07,1.815447514541546e-10,1.1945520554945688e-06
clock buffers,clk_cfg,level 7,1,9.60699253482744e-07,2.3170703400410275e-07,1.815447514541546e-10,1.1925878879992524e-06
clock buffers,clk_cfg,level 6,1,1.0188297210333985e-06,2.0798233890673146e-06,1.815447514541546e-10,3.098834440606879e-06
clock buffers,clk_cfg,level 5,1,7.257352535816608e-06,4.54239443570259e-06,1.385387582431008e-09,1.1801132131949998e-05
clock buffers,clk_cfg,level 4,1,3.7801362395839533e-06,5.793998752778862e-06,6.926902385018252e-10,9.574828254699241e-06
clock buffers,clk_cfg,level 3,1,7.620129508723039e-06,1.7631969967624173e-05,1.385387582431008e-09,2.5253484636778012e-05
clock buffers,clk_cfg,level 2,5,2.9870015282540407e-05,2.3010400695966382e-05,5.723095081178187e-09,5.288613715492829e-05
clock buffers,clk_cfg,level 1,19,8.066629266068048e-05,4.937852281727828e-05,1.5239206563322227e-08,0.00013006004974158714
bank clock gates,clk_sys,level 2,458,0.0007704244586648201,1.6703886535018864e-05,1.9320996161309445e-07,0.000787321551115383
clock buffers,clk_sys,level 7,1,1.4849837498331908e-05,2.364625470363535e-05,1.385387582431008e-09,3.849747736239806e-05
clock buffers,clk_sys,level 6,3,2.6075315417983802e-05,4.225453585604555e-05,2.415432076574575e-09,6.833226780145196e-05
clock buffers,clk_sys,level 5,5,5.3882280553807504e-05,8.443799720225798e-05,5.030397737249004e-09,0.00013832531067237142
clock buffers,clk_sys,level 4,13,0.00019311285086587304,0.0002828193701134296,1.8010038571603104e-08,0.0004759502407978289
clock buffers,clk_sys,level 3,81,0.0007086953326052026,0.0006770312625121733,6.66799213344671e-08,0.0013857933076906193
clock buffers,clk_sys,level 2,60,0.00022385351417142374,0.0003456595308080068,2.0241255338504516e-08,0.0005695332893083105
clock buffers,clk_sys,level 1,937,0.000931851673995121,0.0014704619713258316,3.4725170811045203e-07,0.00240266090945207
clock buffers,clk_tx,level 6,2,2.9750774956482928e-05,2.354087064304622e-05,2.770789819805941e-09,5.329441773938015e-05
clock buffers,clk_tx,level 5,4,5.81557951591094e-05,3.335372002766235e-05,5.541579639611882e-09,9.151505764748435e-05
clock buffers,clk_tx,level 4,8,0.00011549689497769577,2.64869761394948e-05,1.1083159279223764e-08,0.00014199496217770502
clock buffers,clk_tx,level 3,8,0.00011781795274146134,9.325018072559033e-05,1.1083159279223764e-08,0.00021107922111696098
clock buffers,clk_tx,level 2,25,0.00035637702740132227,0.00018202436490355467,3.394217179542025e-08,0.0005384353544286569
clock buffers,clk_tx,level 1,94,0.0007064100573188625,0.0004493376461596199,6.649863393271005e-08,0.0011558142396097537
clock buffers,clk_cfg above the controllers,trunk,1,7.185013146226993e-06,3.251020643801894e-07,1.385387582431008e-09,7.511500371037982e-06
clock buffers,clk_sys above the controllers,trunk,5,5.8001236993732164e-05,2.4098810627037892e-05,5.5415432242966745e-09,8.210559190047206e-05
clock buffers,clk_tx above the controllers,trunk,2,2.8980552997381892e-05,2.0855422917520627e-05,2.770789819805941e-09,4.9838748964248225e-05
clock buffers,scan_clk above the controllers,trunk,3,9.179363928524253e-06,8.257186777882453e-06,3.463496545119682e-09,1.744001497172576e-05
