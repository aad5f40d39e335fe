# Top placement with the third column of slices moved 10 um east, which
# widens the channels between the second and third columns to about 20 um.
VERSION 5.8 ;
DESIGN lpm_engine ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
    - u_slice0 lpm_slice + PLACED ( 9936 219780 ) FS ;
    - u_slice1 lpm_slice + PLACED ( 109296 219780 ) FS ;
    - u_slice2 lpm_slice + PLACED ( 218656 219780 ) FS ;
    - u_slice3 lpm_slice + PLACED ( 318016 219780 ) FS ;
    - u_slice4 lpm_slice + PLACED ( 9936 4320 ) N ;
    - u_slice5 lpm_slice + PLACED ( 109296 4320 ) N ;
    - u_slice6 lpm_slice + PLACED ( 218656 4320 ) N ;
    - u_slice7 lpm_slice + PLACED ( 318016 4320 ) N ;
END COMPONENTS
END DESIGN
