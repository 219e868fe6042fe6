VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN morwong_tnl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2090700 1566720 ) ;
COMPONENTS 8 ;
    - u_state.u_bank0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30360 1088460 ) FS ;
    - u_seq.u_ucode_hi.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 805920 1107500 ) FS ;
    - u_state.u_bank1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1377240 1088460 ) S ;
    - u_state.u_bank2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30360 585700 ) N ;
    - u_seq.u_ucode_lo.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 805920 585700 ) N ;
    - u_state.u_bank3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1377240 585700 ) FN ;
    - u_ibuf.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30360 61300 ) FS ;
    - u_obuf.u_ram.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1357460 61300 ) FS ;
END COMPONENTS
END DESIGN
