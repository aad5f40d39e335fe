VERSION 5.8 ;
MACRO lpm_slice_n512
  CLASS BLOCK ;
  SIZE 79.056 BY 125.55 ;
END lpm_slice_n512
END LIBRARY
