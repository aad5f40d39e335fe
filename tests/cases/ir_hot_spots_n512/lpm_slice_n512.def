VERSION 5.8 ;
DESIGN lpm_slice_n512 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 79056 125550 ) ;
COMPONENTS 6 ;
    - g_bank\[0\].u_sram.u_sram fakeram7_128x64 + FIXED ( 1080 1104 ) FN ;
    - g_bank\[1\].u_sram.u_sram fakeram7_128x64 + FIXED ( 1080 22944 ) FN ;
    - g_bank\[2\].u_sram.u_sram fakeram7_128x64 + FIXED ( 61236 1104 ) N ;
    - g_bank\[3\].u_sram.u_sram fakeram7_128x64 + FIXED ( 61236 22944 ) N ;
    - u_desc_sram.u_sram fakeram7_64x28 + FIXED ( 36504 1104 ) FN ;
    - u_result_sram.u_sram fakeram7_256x32 + FIXED ( 27918 1104 ) N ;
END COMPONENTS
END DESIGN
