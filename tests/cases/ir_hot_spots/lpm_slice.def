VERSION 5.8 ;
DESIGN lpm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 89424 143100 ) ;
COMPONENTS 4 ;
    - g_bank\[0\].u_sram.u_sram fakeram_256x64 + FIXED ( 1080 1104 ) FN ;
    - g_bank\[1\].u_sram.u_sram fakeram_256x64 + FIXED ( 1080 43344 ) FN ;
    - g_bank\[2\].u_sram.u_sram fakeram_256x64 + FIXED ( 71604 1104 ) N ;
    - g_bank\[3\].u_sram.u_sram fakeram_256x64 + FIXED ( 71604 43344 ) N ;
END COMPONENTS
END DESIGN
