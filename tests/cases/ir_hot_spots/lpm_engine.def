VERSION 5.8 ;
DESIGN lpm_engine ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - u_slice0 lpm_slice + FIXED ( 9936 219780 ) FS ;
    - u_slice1 lpm_slice + FIXED ( 109296 219780 ) FS ;
    - u_slice2 lpm_slice + FIXED ( 208656 219780 ) FS ;
    - u_slice3 lpm_slice + FIXED ( 308016 219780 ) FS ;
    - u_slice4 lpm_slice + FIXED ( 9936 4320 ) N ;
    - u_slice5 lpm_slice + FIXED ( 109296 4320 ) N ;
    - u_slice6 lpm_slice + FIXED ( 208656 4320 ) N ;
    - u_slice7 lpm_slice + FIXED ( 308016 4320 ) N ;
END COMPONENTS
END DESIGN
