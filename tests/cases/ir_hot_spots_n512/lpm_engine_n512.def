VERSION 5.8 ;
DESIGN lpm_engine_n512 ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - u_slice0 lpm_slice_n512 + FIXED ( 9936 204930 ) FS ;
    - u_slice1 lpm_slice_n512 + FIXED ( 95040 204930 ) FS ;
    - u_slice2 lpm_slice_n512 + FIXED ( 185760 204930 ) FS ;
    - u_slice3 lpm_slice_n512 + FIXED ( 270864 204930 ) FS ;
    - u_slice4 lpm_slice_n512 + FIXED ( 9936 4320 ) N ;
    - u_slice5 lpm_slice_n512 + FIXED ( 95040 4320 ) N ;
    - u_slice6 lpm_slice_n512 + FIXED ( 185760 4320 ) N ;
    - u_slice7 lpm_slice_n512 + FIXED ( 270864 4320 ) N ;
END COMPONENTS
END DESIGN
