category,group,level,cells,internal_w,switching_w,leakage_w,total_w
flops,,,5959,0.023063306880203527,0.0002708648502611618,4.120292071141396e-06,0.02333829196049919
clock buffers,,,1056,0.0048246611983131515,0.005292283326497227,4.6297706010611783e-07,0.010117407627603825
clock controllers' gates and muxes,,,5,1.2449612881937355e-05,2.9096178991494526e-05,1.7360395343501978e-09,4.1547527075636026e-05
combinational logic,,,26371,0.00032212660304266425,0.0006487449981650087,3.1292029425596113e-06,0.0009740008052766189
SRAMs,,,10,0.0006154192324316909,1.6633803703314243e-06,1.6831317850574123e-06,0.0006187657408531777
"fill, decap, antenna and tie cells",,,103946,-1.9660984321446534e-10,0.0,6.018718676355315e-05,6.018699015371428e-05
flops,u_switch.u_slice*,clk_sys,1528,0.00573941096922681,9.954800141189629e-05,1.0698478896120633e-06,0.005840028814645848
flops,u_switch.u_route,clk_sys,493,0.0020378378114855877,2.716459153052214e-06,3.3245442421225846e-07,0.00204088672103353
flops,u_switch.u_scheduler,clk_sys,425,0.0018617684254422784,1.4706751069966384e-05,2.8202774432495303e-07,0.001876757185527822
flops,u_switch.u_crossbar*,clk_sys,264,0.0010963043509946147,1.760691560230565e-05,1.8091762143956913e-07,0.0011140921781134239
flops,g_port*.u_tx.u_fifo storage,clk_sys,1152,0.003934489210905667,3.422862880728128e-06,8.143851820130443e-07,0.003938726458954989
flops,g_port*.u_tx other,clk_sys,640,0.002484349040514644,1.992641536568973e-05,4.4723573439098274e-07,0.0025047226879451046
flops,g_port*.u_tx other,clk_tx,688,0.0029000740469200537,0.00011280462837563385,4.844107601709169e-07,0.0030133630839372927
flops,u_regs,clk_sys,606,0.002604980060368689,5.96637149373469e-08,4.005019136332777e-07,0.0026054402042063884
flops,u_axi,clk_cfg,145,0.0003122575212728407,7.220809936439587e-08,9.811400897286049e-08,0.000312427841436147
flops,other,clk_cfg,4,1.0750400178949349e-05,2.3743176522095233e-10,2.593970538367074e-09,1.0753231663329643e-05
flops,other,clk_sys,2,1.0679278148018057e-05,5.00674449815941e-11,1.2780345670648785e-09,1.0680606465029996e-05
flops,other,clk_sys above the controllers,5,2.9708886359003372e-05,3.4440980362787643e-10,2.6246177453614905e-09,2.971185540445731e-05
flops,other,clk_tx,2,1.1039266610168852e-05,7.240692073695598e-11,1.2755547729170758e-09,1.104061448131688e-05
flops,other,clk_tx above the controllers,5,2.965761177620152e-05,2.4027165326789834e-10,2.624614747759324e-09,2.9660476684512105e-05
clock buffers,clk_cfg,level 16,1,9.560174021316925e-07,2.2203030880518781e-07,1.815447514541546e-10,1.1782292403950123e-06
clock buffers,clk_cfg,level 15,1,9.604276556274272e-07,2.262144676024036e-07,1.815447514541546e-10,1.1868236242662533e-06
clock buffers,clk_cfg,level 14,1,9.603495527699124e-07,2.1912927650191705e-07,1.815447514541546e-10,1.1796604439950897e-06
clock buffers,clk_cfg,level 13,1,9.606110324966721e-07,2.2568271162981546e-07,1.815447514541546e-10,1.1864752877954743e-06
clock buffers,clk_cfg,level 12,1,9.60367287916597e-07,2.1931330707047891e-07,1.815447514541546e-10,1.1798621244452079e-06
clock buffers,clk_cfg,level 11,1,9.627959798308439e-07,2.951232715986407e-07,1.815447514541546e-10,1.2581008377310354e-06
clock buffers,clk_cfg,level 10,1,9.611296718503581e-07,2.589662528862391e-07,1.815447514541546e-10,1.2202774541947292e-06
clock buffers,clk_cfg,level 9,1,9.61260411713738e-07,2.5581920226613875e-07,1.815447514541546e-10,1.217261228703137e-06
clock buffers,clk_cfg,level 8,1,9.614223017706536e-07,2.5996840236075514e-07,1.815447514541546e-10,1.2215722335895407e-06
clock buffers,clk_cfg,level 7,1,9.611491122996085e-07,2.521474584682437e-07,1.815447514541546e-10,1.2134781854911125e-06
clock buffers,clk_cfg,level 6,1,9.606516186977387e-07,2.3460567888378137e-07,1.815447514541546e-10,1.1954388128287974e-06
clock buffers,clk_cfg,level 5,1,9.939444680640008e-07,1.2896001635454013e-06,1.815447514541546e-10,2.2837261894892436e-06
clock buffers,clk_cfg,level 4,1,7.268727131304331e-06,3.6961305340810213e-06,1.385387582431008e-09,1.0966242371068802e-05
clock buffers,clk_cfg,level 3,1,7.388800440821797e-06,6.997150649112882e-06,1.385387582431008e-09,1.4387335795618128e-05
clock buffers,clk_cfg,level 2,4,2.9217459086794406e-05,1.8556744180386886e-05,5.541550329724032e-09,4.777974390890449e-05
clock buffers,clk_cfg,level 1,21,7.7212042924657e-05,4.5388962689685286e-05,1.454649500853833e-08,0.00012261554911674466
clock buffers,clk_sys,level 6,1,1.481941853853641e-05,2.7291909646010026e-05,1.385387582431008e-09,4.211271516396664e-05
clock buffers,clk_sys,level 5,2,2.9865390388295054e-05,5.824202344228979e-05,2.770775164862016e-09,8.811018415144645e-05
clock buffers,clk_sys,level 4,6,8.767566305323271e-05,9.76157652985421e-05,8.312325494586048e-09,0.00018529974295233842
clock buffers,clk_sys,level 3,21,0.00016421474379058054,0.00021814491719851503,1.522121773067653e-08,0.0003823748911599978
clock buffers,clk_sys,level 2,109,0.00039870341811365506,0.000758656358357257,3.5836756839824346e-08,0.0011573956135180197
clock buffers,clk_sys,level 1,723,0.002683278905806219,0.0031883014718232516,2.469133919269506e-07,0.005871827348073566
clock buffers,clk_tx,level 7,2,3.0218219762900844e-05,2.4658478650962934e-05,2.7707851568692377e-09,5.487947055371478e-05
clock buffers,clk_tx,level 6,3,4.35421425208915e-05,2.355157766942284e-05,4.1561777353038565e-09,6.70978788548382e-05
clock buffers,clk_tx,level 5,4,5.748211606260156e-05,6.236998444819619e-06,5.541570313738475e-09,6.372465668391669e-05
clock buffers,clk_tx,level 4,6,4.9768950702855363e-05,3.3619062378420494e-05,4.700813613367494e-09,8.339271471413667e-05
clock buffers,clk_tx,level 3,6,8.906229231797624e-05,0.0001125309545386699,8.312355470607713e-09,0.00020160156418569386
clock buffers,clk_tx,level 2,23,0.0003113087072961207,0.00018125370274901798,2.9785929944736722e-08,0.0004925922130496474
clock buffers,clk_tx,level 1,103,0.0006647214920576516,0.00044177260804190155,6.253446595272383e-08,0.0011065566654906434
clock buffers,clk_cfg above the controllers,trunk,1,7.190267751866486e-06,4.89020408167562e-07,1.385387582431008e-09,7.680673661525361e-06
clock buffers,clk_sys above the controllers,trunk,1,1.4393947822100017e-05,5.195864105189685e-06,1.385387582431008e-09,1.9591197997215204e-05
clock buffers,clk_tx above the controllers,trunk,3,3.6591137359209824e-05,2.7536631023394875e-05,3.4634779488840195e-09,6.413123355741845e-05
clock buffers,scan_clk above the controllers,trunk,3,9.177228889711841e-06,8.588394166508806e-06,3.463496545119682e-09,1.7769086980479187e-05
