# expect: des0_data[0] lacks input register
/"des0_data\[0\]\$tr_io\$IOL": {/,/"FF.INREGMODE"/s/"FF.INREGMODE": "FF"/"FF.INREGMODE": "NONE"/
