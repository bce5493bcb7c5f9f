VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_spare\[0\].u_group.u_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_spare\[0\].u_group.u_nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 1162 1080 ) N ;
    - u_spare\[0\].u_group.u_inv_0 INVx1_ASAP7_75t_L + PLACED ( 1378 1080 ) N ;
    - u_logic_0 NAND2xp5_ASAP7_75t_L + PLACED ( 5000 5130 ) FS ;
    - u_logic_1 INVx1_ASAP7_75t_L + PLACED ( 5216 5130 ) FS ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - a1_gate0 ( u_spare\[0\].u_group.u_nand_0 Y ) + USE SIGNAL
      + ROUTED M2 ( 1300 1200 ) ( 1500 * ) ;
    - data_in ( PIN data_in ) ( u_logic_0 A ) ( u_logic_0 B ) ( u_spare\[0\].u_group.u_nand_0 A )
      ( u_spare\[0\].u_group.u_nand_0 B ) + USE SIGNAL ;
    - data_n ( u_logic_0 Y ) ( u_logic_1 A ) + USE SIGNAL
      + ROUTED M2 ( 5100 5200 ) ( 5300 * ) ;
    - data_out ( PIN data_out ) ( u_logic_1 Y ) + USE SIGNAL ;
    - spare_tie_high ( u_spare\[0\].u_group.u_tie_high H ) ( u_spare\[0\].u_group.u_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
