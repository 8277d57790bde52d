category,group,level,cells,internal_w,switching_w,leakage_w,total_w
flops,,,6085,0.011328025766488503,0.00026254445523747876,4.230450577458189e-06,0.01159480065401608
clock buffers,,,1983,0.004398158896385285,0.004272752569087768,7.431804880247972e-07,0.008671654714986765
bank clock gates,,,591,0.0009847116310766069,1.8945244554147145e-05,2.493234696476776e-07,0.0010039061947964
clock controllers' gates and muxes,,,5,1.2326889191172086e-05,7.295270194163095e-06,1.7360398396615295e-09,1.962389478649129e-05
combinational logic,,,23233,0.000405226878546076,0.0011439875208856826,3.0322461361288744e-06,0.001552246642099412
SRAMs,,,10,0.0012724511859723009,2.006697007672642e-06,6.4355037636687484e-06,0.0012808933804961953
"fill, decap, antenna and tie cells",,,174987,-2.1258393420971325e-10,0.0,0.00011594048883348035,0.00011594027624954248
spare cells,,,480,0.0,0.0,7.470831921846388e-08,7.470831921846388e-08
flops,u_switch.u_slice*,clk_sys,1632,0.002348407257137808,0.00010288649964588711,1.1502915396865987e-06,0.0024524440463977726
flops,u_switch.u_route,clk_sys,515,0.0011238274232314716,4.065580844279937e-06,3.481554716744384e-07,0.0011282411589590424
flops,u_switch.u_scheduler,clk_sys,425,0.0014964120832052785,1.8668687756791952e-05,2.826466221073076e-07,0.0015153634039370978
flops,u_switch.u_crossbar*,clk_sys,264,0.0005991689728901406,1.9542543198761142e-05,1.818181368795635e-07,0.0006188933353268311
flops,g_port*.u_tx.u_fifo storage,clk_sys,1152,0.00018250290290566795,2.6212022264729407e-06,8.178321184160176e-07,0.00018594193704757345
flops,g_port*.u_tx other,clk_sys,640,0.002236655712904323,1.905602400017678e-05,4.476994525659528e-07,0.0022561594397312312
flops,g_port*.u_tx other,clk_tx,688,0.002888398536697423,9.542360619983412e-05,4.835392487523293e-07,0.002984305677273369
flops,u_regs,clk_sys,606,5.253312535891119e-05,1.3798334384113042e-07,4.096329307423652e-07,5.308074122156725e-05
flops,u_axi,clk_cfg,145,0.00030836448581794684,1.4067262429917626e-07,9.841148712608216e-08,0.0003086035685555544
flops,other,clk_cfg,4,1.0751322179203271e-05,4.607856110561137e-10,2.619705452566734e-09,1.07544024103845e-05
flops,other,clk_sys,2,1.0838589787454112e-05,8.921457669841537e-11,1.2765421497640261e-09,1.0839955393748824e-05
flops,other,clk_sys above the controllers,5,2.972039192172815e-05,4.09268314550959e-10,2.6246184670064565e-09,2.9723426450800616e-05
flops,other,clk_tx,2,1.0718823432398494e-05,7.387283146309542e-11,1.2780886349261777e-09,1.072017539627268e-05
flops,other,clk_tx above the controllers,5,2.9726139018748654e-05,6.222558007057399e-10,2.6246148032704752e-09,2.9729385914833983e-05
clock buffers,clk_cfg,level 20,1,9.557936664350564e-07,2.1567400665389869e-07,1.815447514541546e-10,1.1716492736013606e-06
clock buffers,clk_cfg,level 19,1,9.612127769287326e-07,2.4982486479530053e-07,1.815447514541546e-10,1.211219228025584e-06
clock buffers,clk_cfg,level 18,1,9.61683895184251e-07,2.6676300990402524e-07,1.815447514541546e-10,1.2286284345464082e-06
clock buffers,clk_cfg,level 17,1,9.599867780707427e-07,2.165403003573374e-07,1.815447514541546e-10,1.1767086789404857e-06
clock buffers,clk_cfg,level 16,1,9.616828720027115e-07,2.595440662389592e-07,1.815447514541546e-10,1.2214085245432216e-06
clock buffers,clk_cfg,level 15,1,9.609175322111696e-07,2.443078983560554e-07,1.815447514541546e-10,1.2054069884470664e-06
clock buffers,clk_cfg,level 14,1,9.619147931516636e-07,2.7305713956593536e-07,1.815447514541546e-10,1.2351534905974404e-06
clock buffers,clk_cfg,level 13,1,9.623501000532997e-07,2.93237462756224e-07,1.815447514541546e-10,1.255769120689365e-06
clock buffers,clk_cfg,level 12,1,9.601130841474514e-07,2.2659921228296298e-07,1.815447514541546e-10,1.1868938827319653e-06
clock buffers,clk_cfg,level 11,1,9.60960619522666e-07,2.3909308310976485e-07,1.815447514541546e-10,1.2002352605122724e-06
clock buffers,clk_cfg,level 10,1,9.605031436876743e-07,2.2669577504075278e-07,1.815447514541546e-10,1.1873804623974138e-06
clock buffers,clk_cfg,level 9,1,9.605512332200306e-07,2.2557192380645574e-07,1.815447514541546e-10,1.1863047575388919e-06
clock buffers,clk_cfg,level 8,1,9.603388662071666e-07,2.1846213371645717e-07,1.815447514541546e-10,1.1789825293817557e-06
clock buffers,clk_cfg,level 7,1,9.62063268161728e-07,2.716578535455483e-07,1.815447514541546e-10,1.2339027080088272e-06
clock buffers,clk_cfg,level 6,1,9.617718887966475e-07,2.742255844623287e-07,1.815447514541546e-10,1.236179059560527e-06
clock buffers,clk_cfg,level 5,1,9.953599828804727e-07,1.3465730717143742e-06,1.815447514541546e-10,2.342114385101013e-06
clock buffers,clk_cfg,level 4,1,7.233733867906267e-06,2.56750035987352e-06,1.385387582431008e-09,9.802619388210587e-06
clock buffers,clk_cfg,level 3,1,7.452755653503118e-06,8.63468630996067e-06,1.385387582431008e-09,1.608882848813664e-05
clock buffers,clk_cfg,level 2,4,1.476261718380556e-05,1.5288957229131483e-05,2.770760954007301e-09,3.0054345188545994e-05
clock buffers,clk_cfg,level 1,21,3.8199051914489246e-05,5.6928827291358175e-05,6.928629864288993e-09,9.513480927125784e-05
bank clock gates,clk_sys,level 2,591,0.0009847116310766069,1.8945244554147145e-05,2.493234696476776e-07,0.0010039061947964
clock buffers,clk_sys,level 8,1,1.4568009646609426e-05,1.2856939065386541e-05,1.385387582431008e-09,2.742633478192147e-05
clock buffers,clk_sys,level 7,1,1.5071158486534841e-05,2.690828659979161e-05,1.385387582431008e-09,4.198083115625195e-05
clock buffers,clk_sys,level 6,2,3.05174244203954e-05,8.258975140051916e-05,2.770775164862016e-09,0.00011310994523228146
clock buffers,clk_sys,level 5,9,7.591302130549593e-05,0.00012524776104783086,7.108461347327122e-09,0.0002011678941471473
clock buffers,clk_sys,level 4,38,0.00016747805329941912,0.00041622555272624595,1.4977219964240618e-08,0.0005837185808559298
clock buffers,clk_sys,level 3,258,0.0005185644813536783,0.0008544203191149791,4.808502190867259e-08,0.001373032862375112
clock buffers,clk_sys,level 2,178,0.0006465561380082363,0.0004730275549036378,6.004905750423006e-08,0.0011196437558282923
clock buffers,clk_sys,level 1,1293,0.0016852052338045542,0.0012716855555594542,4.7393814411877955e-07,0.0029573647646534695
clock buffers,clk_tx,level 7,1,1.5047035958559718e-05,3.078965892200358e-05,1.3853949099029705e-09,4.5838081859983504e-05
clock buffers,clk_tx,level 6,2,2.9149221518309787e-05,3.460456173343118e-05,2.770789819805941e-09,6.375655721058138e-05
clock buffers,clk_tx,level 5,4,5.84138288104441e-05,4.6292524530144874e-05,5.541579639611882e-09,0.00010471189671079628
clock buffers,clk_tx,level 4,8,0.00011530354640854057,2.5846952439678716e-05,1.1083159279223764e-08,0.00014116158672550227
clock buffers,clk_tx,level 3,8,0.00011656480091915,5.376124909162172e-05,1.1083159279223764e-08,0.0001703371417534072
clock buffers,clk_tx,level 2,20,0.0002057233318737417,0.00013910542315898056,1.9395486772211257e-08,0.00034484815842006356
clock buffers,clk_tx,level 1,97,0.0004244055924118584,0.00045268770793427393,3.913867140103999e-08,0.0008771324460212782
clock buffers,clk_cfg above the controllers,trunk,1,7.181767614383716e-06,7.74249485857581e-07,1.385387582431008e-09,7.957401976455003e-06
clock buffers,clk_sys above the controllers,trunk,3,4.3824109525303356e-05,3.227316256015911e-05,4.156162747293024e-09,7.610143074998632e-05
clock buffers,clk_tx above the controllers,trunk,8,0.00011658165749395266,8.752842040848918e-05,1.1083159279223764e-08,0.00020412116100487765
clock buffers,scan_clk above the controllers,trunk,8,2.9035120405751513e-05,1.765913982865186e-05,1.108320013543107e-08,4.670534440265328e-05
