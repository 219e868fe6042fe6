VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN morwong_tnl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2028600 1520480 ) ;
COMPONENTS 8 ;
    - u_state.u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 31050 1075600 ) FS ;
    - u_seq.u_ucode_hi.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 770960 1075600 ) FS ;
    - u_state.u_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1314450 1075600 ) S ;
    - u_state.u_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 31050 564060 ) N ;
    - u_state.u_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1314450 564060 ) FN ;
    - u_ibuf.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 31050 67260 ) N ;
    - u_seq.u_ucode_lo.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 770960 86300 ) N ;
    - u_obuf.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1314450 68200 ) FS ;
END COMPONENTS
END DESIGN
