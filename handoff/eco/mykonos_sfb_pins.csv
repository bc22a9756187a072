edge,order,pin,direction,layer,position_um,x_um,y_um
west,1,sb_valid,input,M4,31.356,0.042,31.356
west,2,sb_start,input,M4,31.884,0.042,31.884
west,3,sb_stream[0],input,M4,32.412,0.042,32.412
west,4,sb_stream[1],input,M4,32.940,0.042,32.940
west,5,sb_stream[2],input,M4,33.468,0.042,33.468
west,6,sb_i[0],input,M4,33.996,0.042,33.996
west,7,sb_i[1],input,M4,34.524,0.042,34.524
west,8,sb_i[2],input,M4,35.052,0.042,35.052
west,9,sb_i[3],input,M4,35.580,0.042,35.580
west,10,sb_i[4],input,M4,36.108,0.042,36.108
west,11,sb_i[5],input,M4,36.636,0.042,36.636
west,12,sb_i[6],input,M4,37.164,0.042,37.164
west,13,sb_i[7],input,M4,37.692,0.042,37.692
west,14,sb_i[8],input,M4,38.220,0.042,38.220
west,15,sb_i[9],input,M4,38.748,0.042,38.748
west,16,sb_i[10],input,M4,39.276,0.042,39.276
west,17,sb_i[11],input,M4,39.804,0.042,39.804
west,18,sb_i[12],input,M4,40.332,0.042,40.332
west,19,sb_i[13],input,M4,40.860,0.042,40.860
west,20,sb_i[14],input,M4,41.388,0.042,41.388
west,21,sb_i[15],input,M4,41.916,0.042,41.916
west,22,sb_q[0],input,M4,42.444,0.042,42.444
west,23,sb_q[1],input,M4,42.972,0.042,42.972
west,24,sb_q[2],input,M4,43.500,0.042,43.500
west,25,sb_q[3],input,M4,44.028,0.042,44.028
west,26,sb_q[4],input,M4,44.556,0.042,44.556
west,27,sb_q[5],input,M4,45.084,0.042,45.084
west,28,sb_q[6],input,M4,45.612,0.042,45.612
west,29,sb_q[7],input,M4,46.140,0.042,46.140
west,30,sb_q[8],input,M4,46.668,0.042,46.668
west,31,sb_q[9],input,M4,47.196,0.042,47.196
west,32,sb_q[10],input,M4,47.724,0.042,47.724
west,33,sb_q[11],input,M4,48.252,0.042,48.252
west,34,sb_q[12],input,M4,48.780,0.042,48.780
west,35,sb_q[13],input,M4,49.308,0.042,49.308
west,36,sb_q[14],input,M4,49.836,0.042,49.836
west,37,sb_q[15],input,M4,50.364,0.042,50.364
east,1,td_valid,output,M4,49.836,199.758,49.836
east,2,td_start,output,M4,50.364,199.758,50.364
east,3,td_stream[0],output,M4,50.892,199.758,50.892
east,4,td_stream[1],output,M4,51.420,199.758,51.420
east,5,td_stream[2],output,M4,51.948,199.758,51.948
east,6,td_i[0],output,M4,52.476,199.758,52.476
east,7,td_i[1],output,M4,53.004,199.758,53.004
east,8,td_i[2],output,M4,53.532,199.758,53.532
east,9,td_i[3],output,M4,54.060,199.758,54.060
east,10,td_i[4],output,M4,54.588,199.758,54.588
east,11,td_i[5],output,M4,55.116,199.758,55.116
east,12,td_i[6],output,M4,55.644,199.758,55.644
east,13,td_i[7],output,M4,56.172,199.758,56.172
east,14,td_i[8],output,M4,56.700,199.758,56.700
east,15,td_i[9],output,M4,57.228,199.758,57.228
east,16,td_i[10],output,M4,57.756,199.758,57.756
east,17,td_i[11],output,M4,58.284,199.758,58.284
east,18,td_i[12],output,M4,58.812,199.758,58.812
east,19,td_i[13],output,M4,59.340,199.758,59.340
east,20,td_i[14],output,M4,59.868,199.758,59.868
east,21,td_i[15],output,M4,60.396,199.758,60.396
east,22,td_q[0],output,M4,60.924,199.758,60.924
east,23,td_q[1],output,M4,61.452,199.758,61.452
east,24,td_q[2],output,M4,61.980,199.758,61.980
east,25,td_q[3],output,M4,62.508,199.758,62.508
east,26,td_q[4],output,M4,63.036,199.758,63.036
east,27,td_q[5],output,M4,63.564,199.758,63.564
east,28,td_q[6],output,M4,64.092,199.758,64.092
east,29,td_q[7],output,M4,64.620,199.758,64.620
east,30,td_q[8],output,M4,65.148,199.758,65.148
east,31,td_q[9],output,M4,65.676,199.758,65.676
east,32,td_q[10],output,M4,66.204,199.758,66.204
east,33,td_q[11],output,M4,66.732,199.758,66.732
east,34,td_q[12],output,M4,67.260,199.758,67.260
east,35,td_q[13],output,M4,67.788,199.758,67.788
east,36,td_q[14],output,M4,68.316,199.758,68.316
east,37,td_q[15],output,M4,68.844,199.758,68.844
north,1,s_axi_awvalid,input,M5,20.796,20.796,99.858
north,2,s_axi_awready,output,M5,21.324,21.324,99.858
north,3,s_axi_awaddr[0],input,M5,21.852,21.852,99.858
north,4,s_axi_awaddr[1],input,M5,22.380,22.380,99.858
north,5,s_axi_awaddr[2],input,M5,22.908,22.908,99.858
north,6,s_axi_awaddr[3],input,M5,23.436,23.436,99.858
north,7,s_axi_awaddr[4],input,M5,23.964,23.964,99.858
north,8,s_axi_awaddr[5],input,M5,24.492,24.492,99.858
north,9,s_axi_awaddr[6],input,M5,25.020,25.020,99.858
north,10,s_axi_awaddr[7],input,M5,25.548,25.548,99.858
north,11,s_axi_awaddr[8],input,M5,26.076,26.076,99.858
north,12,s_axi_awaddr[9],input,M5,26.604,26.604,99.858
north,13,s_axi_awaddr[10],input,M5,27.132,27.132,99.858
north,14,s_axi_awaddr[11],input,M5,27.660,27.660,99.858
north,15,s_axi_awprot[0],input,M5,28.188,28.188,99.858
north,16,s_axi_awprot[1],input,M5,28.716,28.716,99.858
north,17,s_axi_awprot[2],input,M5,29.244,29.244,99.858
north,18,s_axi_wvalid,input,M5,29.772,29.772,99.858
north,19,s_axi_wready,output,M5,30.300,30.300,99.858
north,20,s_axi_wdata[0],input,M5,30.828,30.828,99.858
north,21,s_axi_wdata[1],input,M5,31.356,31.356,99.858
north,22,s_axi_wdata[2],input,M5,31.884,31.884,99.858
north,23,s_axi_wdata[3],input,M5,32.412,32.412,99.858
north,24,s_axi_wdata[4],input,M5,32.940,32.940,99.858
north,25,s_axi_wdata[5],input,M5,33.468,33.468,99.858
north,26,s_axi_wdata[6],input,M5,33.996,33.996,99.858
north,27,s_axi_wdata[7],input,M5,34.524,34.524,99.858
north,28,s_axi_wdata[8],input,M5,35.052,35.052,99.858
north,29,s_axi_wdata[9],input,M5,35.580,35.580,99.858
north,30,s_axi_wdata[10],input,M5,36.108,36.108,99.858
north,31,s_axi_wdata[11],input,M5,36.636,36.636,99.858
north,32,s_axi_wdata[12],input,M5,37.164,37.164,99.858
north,33,s_axi_wdata[13],input,M5,37.692,37.692,99.858
north,34,s_axi_wdata[14],input,M5,38.220,38.220,99.858
north,35,s_axi_wdata[15],input,M5,38.748,38.748,99.858
north,36,s_axi_wdata[16],input,M5,39.276,39.276,99.858
north,37,s_axi_wdata[17],input,M5,39.804,39.804,99.858
north,38,s_axi_wdata[18],input,M5,40.332,40.332,99.858
north,39,s_axi_wdata[19],input,M5,40.860,40.860,99.858
north,40,s_axi_wdata[20],input,M5,41.388,41.388,99.858
north,41,s_axi_wdata[21],input,M5,41.916,41.916,99.858
north,42,s_axi_wdata[22],input,M5,42.444,42.444,99.858
north,43,s_axi_wdata[23],input,M5,42.972,42.972,99.858
north,44,s_axi_wdata[24],input,M5,43.500,43.500,99.858
north,45,s_axi_wdata[25],input,M5,44.028,44.028,99.858
north,46,s_axi_wdata[26],input,M5,44.556,44.556,99.858
north,47,s_axi_wdata[27],input,M5,45.084,45.084,99.858
north,48,s_axi_wdata[28],input,M5,45.612,45.612,99.858
north,49,s_axi_wdata[29],input,M5,46.140,46.140,99.858
north,50,s_axi_wdata[30],input,M5,46.668,46.668,99.858
north,51,s_axi_wdata[31],input,M5,47.196,47.196,99.858
north,52,s_axi_wstrb[0],input,M5,47.724,47.724,99.858
north,53,s_axi_wstrb[1],input,M5,48.252,48.252,99.858
north,54,s_axi_wstrb[2],input,M5,48.780,48.780,99.858
north,55,s_axi_wstrb[3],input,M5,49.308,49.308,99.858
north,56,s_axi_bvalid,output,M5,49.836,49.836,99.858
north,57,s_axi_bready,input,M5,50.364,50.364,99.858
north,58,s_axi_bresp[0],output,M5,50.892,50.892,99.858
north,59,s_axi_bresp[1],output,M5,51.420,51.420,99.858
north,60,s_axi_arvalid,input,M5,51.948,51.948,99.858
north,61,s_axi_arready,output,M5,52.476,52.476,99.858
north,62,s_axi_araddr[0],input,M5,53.004,53.004,99.858
north,63,s_axi_araddr[1],input,M5,53.532,53.532,99.858
north,64,s_axi_araddr[2],input,M5,54.060,54.060,99.858
north,65,s_axi_araddr[3],input,M5,54.588,54.588,99.858
north,66,s_axi_araddr[4],input,M5,55.116,55.116,99.858
north,67,s_axi_araddr[5],input,M5,55.644,55.644,99.858
north,68,s_axi_araddr[6],input,M5,56.172,56.172,99.858
north,69,s_axi_araddr[7],input,M5,56.700,56.700,99.858
north,70,s_axi_araddr[8],input,M5,57.228,57.228,99.858
north,71,s_axi_araddr[9],input,M5,57.756,57.756,99.858
north,72,s_axi_araddr[10],input,M5,58.284,58.284,99.858
north,73,s_axi_araddr[11],input,M5,58.812,58.812,99.858
north,74,s_axi_arprot[0],input,M5,59.340,59.340,99.858
north,75,s_axi_arprot[1],input,M5,59.868,59.868,99.858
north,76,s_axi_arprot[2],input,M5,60.396,60.396,99.858
north,77,s_axi_rvalid,output,M5,60.924,60.924,99.858
north,78,s_axi_rready,input,M5,61.452,61.452,99.858
north,79,s_axi_rdata[0],output,M5,61.980,61.980,99.858
north,80,s_axi_rdata[1],output,M5,62.508,62.508,99.858
north,81,s_axi_rdata[2],output,M5,63.036,63.036,99.858
north,82,s_axi_rdata[3],output,M5,63.564,63.564,99.858
north,83,s_axi_rdata[4],output,M5,64.092,64.092,99.858
north,84,s_axi_rdata[5],output,M5,64.620,64.620,99.858
north,85,s_axi_rdata[6],output,M5,65.148,65.148,99.858
north,86,s_axi_rdata[7],output,M5,65.676,65.676,99.858
north,87,s_axi_rdata[8],output,M5,66.204,66.204,99.858
north,88,s_axi_rdata[9],output,M5,66.732,66.732,99.858
north,89,s_axi_rdata[10],output,M5,67.260,67.260,99.858
north,90,s_axi_rdata[11],output,M5,67.788,67.788,99.858
north,91,s_axi_rdata[12],output,M5,68.316,68.316,99.858
north,92,s_axi_rdata[13],output,M5,68.844,68.844,99.858
north,93,s_axi_rdata[14],output,M5,69.372,69.372,99.858
north,94,s_axi_rdata[15],output,M5,69.900,69.900,99.858
north,95,s_axi_rdata[16],output,M5,70.428,70.428,99.858
north,96,s_axi_rdata[17],output,M5,70.956,70.956,99.858
north,97,s_axi_rdata[18],output,M5,71.484,71.484,99.858
north,98,s_axi_rdata[19],output,M5,72.012,72.012,99.858
north,99,s_axi_rdata[20],output,M5,72.540,72.540,99.858
north,100,s_axi_rdata[21],output,M5,73.068,73.068,99.858
north,101,s_axi_rdata[22],output,M5,73.596,73.596,99.858
north,102,s_axi_rdata[23],output,M5,74.124,74.124,99.858
north,103,s_axi_rdata[24],output,M5,74.652,74.652,99.858
north,104,s_axi_rdata[25],output,M5,75.180,75.180,99.858
north,105,s_axi_rdata[26],output,M5,75.708,75.708,99.858
north,106,s_axi_rdata[27],output,M5,76.236,76.236,99.858
north,107,s_axi_rdata[28],output,M5,76.764,76.764,99.858
north,108,s_axi_rdata[29],output,M5,77.292,77.292,99.858
north,109,s_axi_rdata[30],output,M5,77.820,77.820,99.858
north,110,s_axi_rdata[31],output,M5,78.348,78.348,99.858
north,111,s_axi_rresp[0],output,M5,78.876,78.876,99.858
north,112,s_axi_rresp[1],output,M5,79.404,79.404,99.858
south,1,scan_in[15],input,M5,6.540,6.540,0.042
south,2,scan_out[15],output,M5,7.068,7.068,0.042
south,3,scan_in[0],input,M5,18.156,18.156,0.042
south,4,scan_out[0],output,M5,18.684,18.684,0.042
south,5,scan_in[1],input,M5,31.356,31.356,0.042
south,6,scan_out[1],output,M5,31.884,31.884,0.042
south,7,scan_in[2],input,M5,44.028,44.028,0.042
south,8,scan_out[2],output,M5,44.556,44.556,0.042
south,9,scan_in[3],input,M5,55.644,55.644,0.042
south,10,scan_out[3],output,M5,56.172,56.172,0.042
south,11,scan_in[4],input,M5,68.844,68.844,0.042
south,12,scan_out[4],output,M5,69.372,69.372,0.042
south,13,scan_in[5],input,M5,81.516,81.516,0.042
south,14,scan_out[5],output,M5,82.044,82.044,0.042
south,15,scan_in[6],input,M5,93.132,93.132,0.042
south,16,scan_out[6],output,M5,93.660,93.660,0.042
south,17,clk,input,M5,99.468,99.468,0.042
south,18,s_axi_aclk,input,M5,99.996,99.996,0.042
south,19,rst_n,input,M5,102.108,102.108,0.042
south,20,s_axi_aresetn,input,M5,102.636,102.636,0.042
south,21,test_mode,input,M5,103.164,103.164,0.042
south,22,scan_en,input,M5,103.692,103.692,0.042
south,23,scan_in[7],input,M5,105.276,105.276,0.042
south,24,scan_out[7],output,M5,105.804,105.804,0.042
south,25,scan_in[8],input,M5,117.948,117.948,0.042
south,26,scan_out[8],output,M5,118.476,118.476,0.042
south,27,scan_in[9],input,M5,130.620,130.620,0.042
south,28,scan_out[9],output,M5,131.148,131.148,0.042
south,29,scan_in[10],input,M5,142.764,142.764,0.042
south,30,scan_out[10],output,M5,143.292,143.292,0.042
south,31,scan_in[11],input,M5,155.436,155.436,0.042
south,32,scan_out[11],output,M5,155.964,155.964,0.042
south,33,scan_in[12],input,M5,168.108,168.108,0.042
south,34,scan_out[12],output,M5,168.636,168.636,0.042
south,35,scan_in[13],input,M5,180.252,180.252,0.042
south,36,scan_out[13],output,M5,180.780,180.780,0.042
south,37,scan_in[14],input,M5,192.924,192.924,0.042
south,38,scan_out[14],output,M5,193.452,193.452,0.042
