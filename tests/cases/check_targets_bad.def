VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN almandine_iotlb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 214164 214164 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3886 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 3886 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 3886 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 3886 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
- u_bank0.u_nwc_way0.u_sram.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) N ;
- u_bank0.u_tlb_way0.u_sram.u_macro fakeram_256x128 + FIXED ( 2160 110000 ) N ;
- u_bank0.u_tlb_way2.u_sram.u_macro fakeram_256x128 + FIXED ( 2160 160000 ) N ;
- u_bank0.u_nwc_way1.u_sram.u_macro fakeram_256x128 + FIXED ( 37901 2160 ) N ;
- u_bank0.u_tlb_way1.u_sram.u_macro fakeram_256x128 + FIXED ( 37901 110000 ) N ;
- u_bank0.u_tlb_way3.u_sram.u_macro fakeram_256x128 + FIXED ( 37901 160000 ) N ;
- u_bank1.u_nwc_way0.u_sram.u_macro fakeram_256x128 + FIXED ( 54642 2160 ) N ;
- u_bank1.u_tlb_way0.u_sram.u_macro fakeram_256x128 + FIXED ( 54642 110000 ) N ;
- u_bank1.u_tlb_way2.u_sram.u_macro fakeram_256x128 + FIXED ( 54642 160000 ) N ;
- u_bank1.u_nwc_way1.u_sram.u_macro fakeram_256x128 + FIXED ( 90383 2160 ) N ;
- u_bank1.u_tlb_way1.u_sram.u_macro fakeram_256x128 + FIXED ( 90383 110000 ) N ;
- u_bank1.u_tlb_way3.u_sram.u_macro fakeram_256x128 + FIXED ( 90383 160000 ) N ;
- u_bank2.u_nwc_way0.u_sram.u_macro fakeram_256x128 + FIXED ( 107124 2160 ) N ;
- u_bank2.u_tlb_way0.u_sram.u_macro fakeram_256x128 + FIXED ( 107124 110000 ) N ;
- u_bank2.u_tlb_way2.u_sram.u_macro fakeram_256x128 + FIXED ( 107124 160000 ) N ;
- u_bank2.u_nwc_way1.u_sram.u_macro fakeram_256x128 + FIXED ( 142865 2160 ) N ;
- u_bank2.u_tlb_way1.u_sram.u_macro fakeram_256x128 + FIXED ( 142865 110000 ) N ;
- u_bank2.u_tlb_way3.u_sram.u_macro fakeram_256x128 + FIXED ( 142865 160000 ) N ;
- u_bank3.u_nwc_way0.u_sram.u_macro fakeram_256x128 + FIXED ( 159606 2160 ) N ;
- u_bank3.u_tlb_way0.u_sram.u_macro fakeram_256x128 + FIXED ( 159606 110000 ) N ;
- u_bank3.u_tlb_way2.u_sram.u_macro fakeram_256x128 + FIXED ( 159606 160000 ) N ;
- u_bank3.u_nwc_way1.u_sram.u_macro fakeram_256x128 + FIXED ( 195347 2160 ) N ;
- u_bank3.u_tlb_way1.u_sram.u_macro fakeram_256x128 + FIXED ( 195347 110000 ) N ;
- u_bank3.u_tlb_way3.u_sram.u_macro fakeram_256x128 + FIXED ( 195347 160000 ) N ;
- u_bank0.mouth_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 107082 214164 ) S ;
- wf_valid + NET wf_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M7 ( -24 0 ) ( 24 96 ) + PLACED ( 50000 214164 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M8 ( -24 0 ) ( 24 96 ) + PLACED ( 60000 0 ) S ;
END PINS
NETS 1 ;
- clk ( PIN clk ) ( u_bank0.mouth_valid CLK ) + USE SIGNAL ;
END NETS
END DESIGN
