VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN almandine_iotlb ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 15 ;
    - u_bank0.u_tlb_way0.u_sram.u_macro fakeram_256x128 + FIXED ( 2376 2160 ) N ;
    - u_bank0.u_tlb_way1.u_sram.u_macro fakeram_256x128 + FIXED ( 2160 20160 ) S ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 30000 2160 ) N ;
    - FILLER_0_7 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 30108 2160 ) N ;
    - u_lk0.head\[31\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 3240 ) FS ;
    - u_lk0.head\[32\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 31000 3240 ) FS ;
    - _079010_ FAx1_ASAP7_75t_R + PLACED ( 30000 4320 ) N ;
    - _079011_ FAx1_ASAP7_75t_R + PLACED ( 31216 4320 ) N ;
    - rebuffer40511 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32000 4320 ) N ;
    - rebuffer9454 INVx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 33000 4320 ) FN ;
    - hold49684 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30000 5400 ) FS ;
    - hold60001 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 34000 5400 ) FS ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 31000 5400 ) FS ;
    - clkbuf_1_0__f_clk BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 32000 5400 ) FS ;
    - clkbuf_1_1__f_clk BUFx8_ASAP7_75t_L + SOURCE TIMING + PLACED ( 33000 5400 ) FS ;
END COMPONENTS
END DESIGN
