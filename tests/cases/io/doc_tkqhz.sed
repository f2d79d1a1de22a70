# expect: TKQHZ is 1000 ps in
/``TKQHZ``/{n;s/3\.0/1.0/}
