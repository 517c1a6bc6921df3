VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcx_fill ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64000 64000 ) ;

COMPONENTS 12 ;
- d0 sg13g2_buf_1 + PLACED ( 2400 7560 ) N ;
- d1 sg13g2_buf_1 + PLACED ( 4800 11340 ) N ;
- d2 sg13g2_buf_1 + PLACED ( 7200 15120 ) N ;
- l0 sg13g2_buf_1 + PLACED ( 52800 7560 ) N ;
- l1 sg13g2_buf_1 + PLACED ( 55200 11340 ) N ;
- l2 sg13g2_buf_1 + PLACED ( 57600 15120 ) N ;
- dv0 sg13g2_buf_1 + PLACED ( 30000 3780 ) N ;
- dv1 sg13g2_buf_1 + PLACED ( 30480 7560 ) N ;
- lv0 sg13g2_buf_1 + PLACED ( 31025 56700 ) N ;
- lv1 sg13g2_buf_1 + PLACED ( 31505 52920 ) N ;
- ds sg13g2_buf_1 + PLACED ( 2400 41580 ) N ;
- ls sg13g2_buf_1 + PLACED ( 52800 41580 ) N ;
END COMPONENTS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER ;
- VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS

NETS 6 ;
- w0 ( d0 X ) ( l0 A )
  + ROUTED Metal1 ( 3905 9360 ) Via1_XX
    NEW Metal2 ( 3905 9360 ) ( * 30000 ) Via2_XX
    NEW Metal3 ( 3905 30000 ) ( 53280 * ) Via2_XX
    NEW Metal2 ( 53280 30000 ) ( * 9660 )
    NEW Metal1 ( 53280 9660 ) Via1_XX ;
- w1 ( d1 X ) ( l1 A )
  + ROUTED Metal1 ( 6305 13140 ) Via1_XX
    NEW Metal2 ( 6305 13140 ) ( * 30420 ) Via2_XX
    NEW Metal3 ( 6305 30420 ) ( 55680 * ) Via2_XX
    NEW Metal2 ( 55680 30420 ) ( * 13440 )
    NEW Metal1 ( 55680 13440 ) Via1_XX ;
- w2 ( d2 X ) ( l2 A )
  + ROUTED Metal1 ( 8705 16920 ) Via1_XX
    NEW Metal2 ( 8705 16920 ) ( * 30840 ) Via2_XX
    NEW Metal3 ( 8705 30840 ) ( 58080 * ) Via2_XX
    NEW Metal2 ( 58080 30840 ) ( * 17220 )
    NEW Metal1 ( 58080 17220 ) Via1_XX ;
- v0 ( dv0 X ) ( lv0 A )
  + ROUTED Metal1 ( 31505 5580 ) Via1_XX
    NEW Metal2 ( 31505 5580 ) ( * 58800 )
    NEW Metal1 ( 31505 58800 ) Via1_XX ;
- v1 ( dv1 X ) ( lv1 A )
  + ROUTED Metal1 ( 31985 9360 ) Via1_XX
    NEW Metal2 ( 31985 9360 ) ( * 55020 )
    NEW Metal1 ( 31985 55020 ) Via1_XX ;
- s ( ds X ) ( ls A )
  + ROUTED Metal1 ( 3905 43380 ) Via1_XX
    NEW Metal2 ( 3905 43380 ) ( * 45000 ) Via2_XX
    NEW Metal3 ( 3905 45000 ) ( 53280 * ) Via2_XX
    NEW Metal2 ( 53280 45000 ) ( * 43680 )
    NEW Metal1 ( 53280 43680 ) Via1_XX ;
END NETS

END DESIGN
