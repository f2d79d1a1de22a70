# expect: lacks tristate register
0,/"TSREG.OUTREGMODE": "FF"/s//"TSREG.OUTREGMODE": "NONE"/
