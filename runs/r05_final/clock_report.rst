Clock report
============

Insertion delay per flop group

==========  =====  =========  =========  =========  =========  =========  =========
flop group  flops  SS min ps  SS max ps  FF min ps  FF max ps  TT min ps  TT max ps
==========  =====  =========  =========  =========  =========  =========  =========
g_lane[0]   9934   287.3      346.3      191.5      238.6      224.5      276.0    
g_vp[0]     435    291.4      332.2      198.4      223.4      230.2      260.9    
g_vp[1]     435    295.5      334.2      200.5      225.6      233.1      263.1    
g_vp[2]     435    296.5      334.2      198.2      225.6      232.1      263.1    
g_vp[3]     435    295.1      334.2      196.7      225.6      230.6      263.1    
g_vp[4]     435    295.0      335.0      198.1      226.4      231.3      263.6    
g_vp[5]     435    298.5      337.5      199.7      232.1      233.6      268.2    
g_vp[6]     435    305.3      335.0      206.1      226.1      240.8      263.6    
g_vp[7]     435    312.2      345.8      205.9      229.1      242.8      269.8    
top         15     302.0      326.5      199.3      220.7      234.8      257.1    
u_adm       631    305.1      336.1      202.8      229.3      239.2      265.9    
u_ifq       1275   288.8      318.7      195.8      209.9      227.8      247.6    
u_out       547    293.1      339.0      199.9      225.3      231.8      264.5    
u_rec       1      322.3      322.3      216.6      216.6      253.2      253.2    
u_regs      396    291.4      315.9      195.9      211.5      228.9      247.7    
u_rel       607    299.5      338.1      201.1      227.5      234.8      265.5    
u_rep       15     298.1      311.8      197.7      209.5      232.2      244.8    
u_rst       4      303.8      310.3      204.1      207.8      238.4      243.2    
u_xbar      40     311.9      319.1      209.9      212.9      246.9      249.8    
==========  =====  =========  =========  =========  =========  =========  =========

Insertion delay per macro clock pin

==================================  ====  ==================  =====  =====  =====  =====
macro                               pin   master              clock  SS ps  FF ps  TT ps
==================================  ====  ==================  =====  =====  =====  =====
g_lane[0].u_lane.u_table.u_macro    wclk  fakeregfile_64x64   pclk   123.7  81.3   96.0 
g_lane[0].u_lane.u_table.u_macro    rclk  fakeregfile_64x64   clk    315.7  216.9  250.6
g_vp[0].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    298.3  203.0  235.6
g_vp[0].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    298.9  203.5  236.1
g_vp[0].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    320.7  215.3  251.4
g_vp[0].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    321.4  216.1  252.1
g_vp[0].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    313.2  210.4  245.8
g_vp[0].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    310.7  207.8  243.3
g_vp[1].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    298.7  203.6  236.1
g_vp[1].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    299.7  204.5  237.0
g_vp[1].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    313.5  212.3  246.9
g_vp[1].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    321.6  216.2  252.2
g_vp[1].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    312.5  209.8  245.2
g_vp[1].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    310.9  208.1  243.6
g_vp[2].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    318.2  214.8  250.1
g_vp[2].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    318.7  215.2  250.5
g_vp[2].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    311.7  210.5  245.2
g_vp[2].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    312.2  210.9  245.6
g_vp[2].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    304.5  203.5  238.3
g_vp[2].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    311.9  207.7  243.5
g_vp[3].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    317.1  213.7  249.0
g_vp[3].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    317.9  214.4  249.7
g_vp[3].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    310.7  209.2  244.0
g_vp[3].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    311.0  209.5  244.3
g_vp[3].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    304.0  203.0  237.8
g_vp[3].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    312.0  207.9  243.6
g_vp[4].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    305.0  205.5  239.6
g_vp[4].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    305.4  205.9  240.0
g_vp[4].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    313.6  212.2  246.8
g_vp[4].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    314.2  212.8  247.4
g_vp[4].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    331.7  229.7  264.4
g_vp[4].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    329.3  226.7  261.7
g_vp[5].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    305.1  205.7  239.8
g_vp[5].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    305.9  206.5  240.5
g_vp[5].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    314.0  212.8  247.3
g_vp[5].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    314.6  213.4  247.8
g_vp[5].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    329.9  227.8  262.6
g_vp[5].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    328.8  226.3  261.3
g_vp[6].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    328.6  222.3  258.8
g_vp[6].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    328.9  222.6  259.1
g_vp[6].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    324.7  220.7  256.6
g_vp[6].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    325.1  221.1  257.0
g_vp[6].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    324.7  220.0  256.2
g_vp[6].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    325.0  220.4  256.6
g_vp[7].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    346.3  232.2  271.5
g_vp[7].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    346.9  232.7  272.1
g_vp[7].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    346.7  232.7  272.0
g_vp[7].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    347.1  233.0  272.4
g_vp[7].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    331.8  222.1  260.0
g_vp[7].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    343.4  229.0  268.6
u_ifq.u_ram_high.u_macro            clk   fakeram7_64x256     clk    321.0  216.4  252.2
u_ifq.u_ram_low.u_macro             clk   fakeram7_64x256     clk    321.1  216.5  252.3
u_rec.u_bank0_high.u_macro          clk   fakeram_256x128     clk    327.2  220.3  257.2
u_rec.u_bank0_low.u_macro           clk   fakeram_256x128     clk    327.4  220.6  257.4
u_rec.u_bank1_high.u_macro          clk   fakeram_256x128     clk    320.4  210.5  248.9
u_rec.u_bank1_low.u_macro           clk   fakeram_256x128     clk    329.0  215.7  255.0
==================================  ====  ==================  =====  =====  =====  =====

Core clock against 380 ps of insertion and 60 ps of skew

======  ========  ===========  =========  =======  ===========  =============================
corner  clk pins  earliest ps  latest ps  skew ps  over 380 ps  parasitics                   
======  ========  ===========  =========  =======  ===========  =============================
SS      17000     287.3        347.1      59.8     0            spef build/afbin/6_final.spef
FF      17000     191.5        238.6      47.1     0            spef build/afbin/6_final.spef
TT      17000     224.5        276.0      51.5     0            spef build/afbin/6_final.spef
======  ========  ===========  =========  =======  ===========  =============================

Skew is the latest minus the earliest late arrival over every flop and SRAM clock pin on clk.

APB clock (no limit)

======  =========  ===========  =========
corner  pclk pins  earliest ps  latest ps
======  =========  ===========  =========
SS      405        115.7        123.7    
FF      405        75.7         81.3     
TT      405        89.6         96.0     
======  =========  ===========  =========
