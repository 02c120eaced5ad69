.. Written by make check-gds-layers (scripts/check_gds_layers.py) in run r24, the revision's GDS against release 1.2's

===========  ===  ============  ======  ===================
Layer        GDS  Datatypes     Mask    Against release 1.2
===========  ===  ============  ======  ===================
Activ        1    0 22          kept    equal
GatPoly      5    0 22          kept    equal
Cont         6    0             kept    equal
Metal1       8    0 2 22 25 29  remade  differs on 0
Passiv       9    0             kept    equal
Metal2       10   0 2 22 25 29  remade  differs on 0 22
pSD          14   0             kept    equal
DigiBnd      16   0             kept    equal
Via1         19   0             remade  differs on 0
SRAM         25   0             kept    equal
SalBlock     28   0             kept    equal
Via2         29   0             remade  differs on 0
Metal3       30   0 2 22 25 29  remade  differs on 0 22
NWell        31   0             kept    equal
EdgeSeal     39   0 4           kept    equal
Substrate    40   0             kept    equal
dfpad        41   0             kept    equal
ThickGateOx  44   0             kept    equal
Via3         49   0             kept    equal
Metal4       50   0 2 22 25     kept    equal
TEXT         63   0             kept    equal
Via4         66   0             kept    equal
Metal5       67   0 2 22 25     kept    equal
Recog        99   31            kept    equal
EXTBlock     111  0             kept    equal
TopVia1      125  0             kept    equal
TopMetal1    126  0 2 22 25     kept    equal
TopVia2      133  0             kept    equal
TopMetal2    134  0 2 22 25     kept    equal
prBoundary   189  4             kept    equal
===========  ===  ============  ======  ===================
