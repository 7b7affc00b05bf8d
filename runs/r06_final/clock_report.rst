Clock report
============

Insertion delay per flop group

==========  =====  =========  =========  =========  =========  =========  =========
flop group  flops  SS min ps  SS max ps  FF min ps  FF max ps  TT min ps  TT max ps
==========  =====  =========  =========  =========  =========  =========  =========
g_lane[0]   9934   304.5      424.1      201.9      296.7      238.6      340.6    
g_vp[0]     435    314.4      389.4      207.8      266.9      244.9      305.9    
g_vp[1]     435    314.7      395.8      208.2      282.2      245.3      320.2    
g_vp[2]     435    345.6      395.9      234.2      284.2      272.8      322.5    
g_vp[3]     435    346.3      392.2      236.3      281.1      274.3      318.6    
g_vp[4]     435    337.1      395.8      228.1      283.8      265.7      322.2    
g_vp[5]     435    345.2      394.5      234.2      282.5      272.6      320.8    
g_vp[6]     435    340.7      379.0      233.3      267.3      270.4      305.0    
g_vp[7]     435    337.6      379.2      228.6      267.5      266.4      305.1    
top         15     312.6      375.1      207.4      264.5      243.8      302.5    
u_adm       631    327.4      395.8      217.4      281.9      255.7      321.1    
u_ifq       1275   308.8      330.6      206.6      217.7      242.8      255.8    
u_out       547    325.9      374.6      211.5      260.0      251.9      299.9    
u_rec       1      374.7      374.7      260.0      260.0      299.9      299.9    
u_regs      396    306.1      324.8      204.6      218.4      239.7      255.0    
u_rel       607    332.7      402.0      228.9      281.7      264.5      319.9    
u_rep       15     311.9      324.3      206.8      216.7      243.2      253.9    
u_rst       4      324.6      324.7      217.7      217.8      254.7      254.8    
u_xbar      40     354.3      376.2      246.8      261.6      284.1      301.5    
==========  =====  =========  =========  =========  =========  =========  =========

Insertion delay per macro clock pin

==================================  ====  ==================  =====  =====  =====  =====
macro                               pin   master              clock  SS ps  FF ps  TT ps
==================================  ====  ==================  =====  =====  =====  =====
g_lane[0].u_lane.u_table.u_macro    wclk  fakeregfile_64x64   pclk   131.0  86.8   102.3
g_lane[0].u_lane.u_table.u_macro    rclk  fakeregfile_64x64   clk    336.9  229.2  266.2
g_vp[0].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    322.1  215.1  252.3
g_vp[0].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    322.5  215.5  252.7
g_vp[0].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    332.0  219.0  258.3
g_vp[0].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    333.0  219.9  259.2
g_vp[0].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    367.0  255.7  294.1
g_vp[0].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    364.0  252.3  290.8
g_vp[1].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    322.7  215.8  253.0
g_vp[1].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    323.4  216.4  253.5
g_vp[1].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    333.0  220.0  259.3
g_vp[1].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    333.0  220.0  259.3
g_vp[1].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    366.4  255.2  293.6
g_vp[1].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    363.8  252.1  290.7
g_vp[2].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    377.8  256.2  298.4
g_vp[2].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    378.6  257.0  299.1
g_vp[2].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    380.0  270.8  308.1
g_vp[2].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    380.1  270.9  308.2
g_vp[2].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    380.0  258.2  300.5
g_vp[2].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    376.7  255.0  297.2
g_vp[3].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    379.0  257.4  299.5
g_vp[3].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    378.8  257.3  299.4
g_vp[3].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    378.5  269.3  306.7
g_vp[3].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    379.0  269.8  307.1
g_vp[3].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    373.4  259.3  298.4
g_vp[3].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    403.8  280.1  322.6
g_vp[4].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    387.6  279.5  316.3
g_vp[4].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    388.1  280.1  316.9
g_vp[4].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    376.6  267.5  304.8
g_vp[4].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    377.5  268.3  305.6
g_vp[4].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    371.2  257.1  296.2
g_vp[4].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    385.8  277.6  314.5
g_vp[5].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    386.6  278.6  315.4
g_vp[5].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    387.4  279.3  316.1
g_vp[5].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    358.1  248.6  286.2
g_vp[5].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    358.6  249.0  286.6
g_vp[5].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    369.9  255.9  295.0
g_vp[5].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    368.8  248.8  290.4
g_vp[6].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    348.5  240.1  277.4
g_vp[6].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    349.0  240.5  277.9
g_vp[6].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    349.2  240.5  277.8
g_vp[6].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    349.8  241.1  278.4
g_vp[6].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    353.9  243.9  281.9
g_vp[6].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    372.5  261.7  299.9
g_vp[7].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    357.7  249.8  286.7
g_vp[7].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    358.5  250.5  287.4
g_vp[7].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    358.6  250.7  287.6
g_vp[7].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    359.2  251.4  288.2
g_vp[7].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    366.1  260.8  296.8
g_vp[7].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    366.5  261.3  297.2
u_ifq.u_ram_high.u_macro            clk   fakeram7_64x256     clk    329.8  222.1  259.1
u_ifq.u_ram_low.u_macro             clk   fakeram7_64x256     clk    329.8  222.2  259.2
u_rec.u_bank0_high.u_macro          clk   fakeram_256x128     clk    374.8  260.2  299.6
u_rec.u_bank0_low.u_macro           clk   fakeram_256x128     clk    374.7  260.1  299.5
u_rec.u_bank1_high.u_macro          clk   fakeram_256x128     clk    366.1  255.6  293.9
u_rec.u_bank1_low.u_macro           clk   fakeram_256x128     clk    348.8  240.3  278.0
==================================  ====  ==================  =====  =====  =====  =====

Core clock against 380 ps of insertion and 60 ps of skew

======  ========  ===========  =========  =======  ===========  =============================
corner  clk pins  earliest ps  latest ps  skew ps  over 380 ps  parasitics                   
======  ========  ===========  =========  =======  ===========  =============================
SS      17000     304.5        424.1      119.6    350          spef build/afbin/6_final.spef
FF      17000     201.9        296.7      94.7     0            spef build/afbin/6_final.spef
TT      17000     238.6        340.6      102.0    0            spef build/afbin/6_final.spef
======  ========  ===========  =========  =======  ===========  =============================

Skew is the latest minus the earliest late arrival over every flop and SRAM clock pin on clk.

APB clock (no limit)

======  =========  ===========  =========
corner  pclk pins  earliest ps  latest ps
======  =========  ===========  =========
SS      405        128.8        131.5    
FF      405        86.6         89.2     
TT      405        101.0        103.4    
======  =========  ===========  =========
