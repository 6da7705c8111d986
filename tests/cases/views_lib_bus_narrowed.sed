# Narrow the bus type of rd_slot by its top bit
/type ("rd_slot")/,/}/{
  s/bit_width : 6;/bit_width : 5;/
  s/bit_from : 5;/bit_from : 4;/
}
