VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 430000 160000 ) ;
COMPONENTS 10 ;
    - partition0 sfe_partition + FIXED ( 0 110000 ) N ;
    - partition1 sfe_partition + FIXED ( 0 0 ) FS ;
    - partition2 sfe_partition + FIXED ( 110000 110000 ) N ;
    - partition3 sfe_partition + FIXED ( 110000 0 ) FS ;
    - partition4 sfe_partition + FIXED ( 220000 110000 ) N ;
    - partition5 sfe_partition + FIXED ( 220000 0 ) FS ;
    - partition6 sfe_partition + FIXED ( 330000 110000 ) N ;
    - partition7 sfe_partition + FIXED ( 330000 0 ) FS ;
    - spine_west BUFx4_ASAP7_75t_R + PLACED ( 40000 80000 ) N ;
    - spine_east BUFx4_ASAP7_75t_R + PLACED ( 380000 80000 ) N ;
END COMPONENTS
END DESIGN
