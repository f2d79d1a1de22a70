# expect: TH is 400 ps in
s/parameter int TH = 400,/parameter int TH = 500,/
