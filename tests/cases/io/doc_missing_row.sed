# expect: TOEV = 3000 ps is not in
/OE_N low to output valid, maximum (tOEV)/,/capture of a read after a write/d
