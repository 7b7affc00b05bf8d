Clock report
============

Insertion delay per flop group

==========  =====  =========  =========  =========  =========  =========  =========
flop group  flops  SS min ps  SS max ps  FF min ps  FF max ps  TT min ps  TT max ps
==========  =====  =========  =========  =========  =========  =========  =========
g_lane[0]   9934   306.4      383.6      203.9      263.6      240.1      305.2    
g_vp[0]     435    320.1      371.8      211.6      257.4      249.4      295.2    
g_vp[1]     435    320.5      376.9      211.9      258.3      249.8      295.7    
g_vp[2]     435    342.5      380.1      237.0      258.3      273.7      296.1    
g_vp[3]     435    341.9      380.1      231.8      262.5      272.4      299.9    
g_vp[4]     435    341.6      371.0      233.5      261.8      271.6      299.0    
g_vp[5]     435    344.4      374.8      237.9      262.3      275.4      299.7    
g_vp[6]     435    341.7      370.8      234.4      261.0      271.6      298.3    
g_vp[7]     435    341.6      372.1      233.1      262.2      271.0      299.6    
top         15     314.9      364.2      209.1      251.3      245.7      289.4    
u_adm       631    333.0      374.5      221.2      254.7      260.2      295.1    
u_ifq       1275   311.4      333.2      208.4      219.9      244.9      257.5    
u_out       547    328.9      364.0      213.6      249.4      254.3      289.2    
u_rec       1      364.0      364.0      249.2      249.2      289.3      289.3    
u_regs      396    308.4      327.4      206.2      220.1      241.5      257.0    
u_rel       607    342.1      377.2      233.3      258.5      271.0      299.3    
u_rep       15     314.1      326.6      208.4      218.5      245.0      255.9    
u_rst       4      327.5      327.6      219.9      220.0      257.1      257.2    
u_xbar      40     342.6      365.5      235.4      250.8      272.6      290.8    
==========  =====  =========  =========  =========  =========  =========  =========

Insertion delay per macro clock pin

==================================  ====  ==================  =====  =====  =====  =====
macro                               pin   master              clock  SS ps  FF ps  TT ps
==================================  ====  ==================  =====  =====  =====  =====
g_lane[0].u_lane.u_table.u_macro    wclk  fakeregfile_64x64   pclk   130.9  86.7   102.3
g_lane[0].u_lane.u_table.u_macro    rclk  fakeregfile_64x64   clk    340.2  231.1  268.5
g_vp[0].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    327.6  218.7  256.6
g_vp[0].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    328.3  219.3  257.2
g_vp[0].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    335.0  220.9  260.7
g_vp[0].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    335.7  221.6  261.3
g_vp[0].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    357.1  245.1  283.9
g_vp[0].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    354.8  242.4  281.4
g_vp[1].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    328.3  219.4  257.3
g_vp[1].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    328.8  219.9  257.8
g_vp[1].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    336.0  222.0  261.6
g_vp[1].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    336.1  222.1  261.7
g_vp[1].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    356.5  244.5  283.4
g_vp[1].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    354.6  242.3  281.2
g_vp[2].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    374.3  249.0  292.5
g_vp[2].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    374.8  249.4  292.9
g_vp[2].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    366.2  257.7  294.8
g_vp[2].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    366.3  257.8  294.9
g_vp[2].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    375.9  250.3  293.9
g_vp[2].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    372.6  247.0  290.6
g_vp[3].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    376.2  250.7  294.2
g_vp[3].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    375.7  250.3  293.8
g_vp[3].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    364.9  256.4  293.5
g_vp[3].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    365.4  256.9  294.0
g_vp[3].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    363.1  249.6  288.6
g_vp[3].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    360.8  240.5  282.2
g_vp[4].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    356.4  251.0  287.1
g_vp[4].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    357.1  251.8  287.8
g_vp[4].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    363.4  254.8  292.0
g_vp[4].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    364.3  255.7  292.8
g_vp[4].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    360.9  247.4  286.4
g_vp[4].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    354.4  249.0  285.1
g_vp[5].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    355.1  249.7  285.8
g_vp[5].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    355.9  250.5  286.6
g_vp[5].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    367.8  257.5  295.2
g_vp[5].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    368.2  257.9  295.6
g_vp[5].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    359.5  246.0  285.0
g_vp[5].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    362.3  239.1  281.8
g_vp[6].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    358.5  249.7  287.0
g_vp[6].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    358.9  250.1  287.4
g_vp[6].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    359.5  250.1  287.5
g_vp[6].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    359.9  250.4  287.8
g_vp[6].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    364.9  254.3  292.3
g_vp[6].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    359.4  249.2  287.1
g_vp[7].u_blw.u_even_table.u_macro  wclk  fakeregfile_128x64  clk    367.2  258.5  295.5
g_vp[7].u_blw.u_even_table.u_macro  rclk  fakeregfile_128x64  clk    367.7  259.0  296.0
g_vp[7].u_blw.u_odd_table.u_macro   wclk  fakeregfile_128x64  clk    368.3  259.7  296.6
g_vp[7].u_blw.u_odd_table.u_macro   rclk  fakeregfile_128x64  clk    369.0  260.4  297.3
g_vp[7].u_blw.u_pool0.u_macro       clk   fakeram_256x64      clk    354.8  250.4  286.0
g_vp[7].u_blw.u_pool1.u_macro       clk   fakeram_256x64      clk    354.7  250.3  285.9
u_ifq.u_ram_high.u_macro            clk   fakeram7_64x256     clk    332.7  223.6  261.1
u_ifq.u_ram_low.u_macro             clk   fakeram7_64x256     clk    332.7  223.6  261.2
u_rec.u_bank0_high.u_macro          clk   fakeram_256x128     clk    363.0  248.8  288.1
u_rec.u_bank0_low.u_macro           clk   fakeram_256x128     clk    362.6  248.5  287.8
u_rec.u_bank1_high.u_macro          clk   fakeram_256x128     clk    355.4  244.7  283.1
u_rec.u_bank1_low.u_macro           clk   fakeram_256x128     clk    349.9  240.7  278.6
==================================  ====  ==================  =====  =====  =====  =====

Core clock against 380 ps of insertion and 60 ps of skew

======  ========  ===========  =========  =======  ===========  ===========================
corner  clk pins  earliest ps  latest ps  skew ps  over 380 ps  parasitics                 
======  ========  ===========  =========  =======  ===========  ===========================
SS      17000     306.4        383.6      77.2     14           spef build/r07/6_final.spef
FF      17000     203.9        263.6      59.7     0            spef build/r07/6_final.spef
TT      17000     240.1        305.2      65.1     0            spef build/r07/6_final.spef
======  ========  ===========  =========  =======  ===========  ===========================

Skew is the latest minus the earliest late arrival over every flop and SRAM clock pin on clk.

APB clock (no limit)

======  =========  ===========  =========
corner  pclk pins  earliest ps  latest ps
======  =========  ===========  =========
SS      405        129.3        131.9    
FF      405        86.7         89.5     
TT      405        101.4        103.7    
======  =========  ===========  =========
