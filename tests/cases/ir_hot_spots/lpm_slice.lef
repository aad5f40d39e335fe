VERSION 5.8 ;
MACRO lpm_slice
  CLASS BLOCK ;
  SIZE 89.424 BY 143.1 ;
END lpm_slice
END LIBRARY
