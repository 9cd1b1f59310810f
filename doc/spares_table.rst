.. Written by scripts/spare_cells.py table from build/layout/spares.txt

==============  =================  ========  =========  =====
Function        South-west corner  West arm  South arm  Total
==============  =================  ========  =========  =====
Groups                         38        14         16     68
inv                           114        42         48    204
buf                            76        28         32    136
nand2                         114        42         48    204
nor2                          114        42         48    204
and2                           38        14         16     68
or2                            38        14         16     68
aoi21                          38        14         16     68
oai21                          38        14         16     68
xor2                           38        14         16     68
xnor2                          38        14         16     68
delay                          38        14         16     68
dff                            38        14         16     68
icg                            38        14         16     68
tie                            76        28         32    136
dff on cmd_clk                  0         3          0      3
All                           836       308        352   1496
==============  =================  ========  =========  =====
