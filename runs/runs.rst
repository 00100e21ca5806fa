.. ----------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

#############
Run table
#############

Every implementation run that decided something is listed below. Timing is
setup WNS and TNS at SS (0.63 V, 100 C) with 5% derates and the specification's
uncertainty, and hold WNS at FF; "ideal" means before the clock tree. Area is
the standard-cell area without taps. A dash marks a figure that the run did not
produce. T7's sign-off hold is the functional mode's; its shift mode reads
-34.3 ps at SS. The P7 detailed-route count is the router's markers after its
first round. T8's sign-off hold is the worst of both modes (shift mode at
FF). P20's ECO rows name the round's hold aim in ps (4 ps for the rows named
"sessions", each route try in a session of its own, and "cell moved", with
the grid marker's cell moved first); their WNS is the setup repair's
estimate before the route, and DRC the markers at which the route stalled
or ended. The records named in the last column give the cause and fix.

===  =====  =================  ========  ========  =========  ========  ======  ==========  ===========================
Run  Level  Stage reached      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Area (um2)  Record
===  =====  =================  ========  ========  =========  ========  ======  ==========  ===========================
T1   tile   placement (ideal)  -6        --        --         --        --      --          Tile trial placement, 1
T2   tile   placement (ideal)  +0.7      0         +28.7      --        --      --          Tile trial placement, 1
T3   tile   placement (ideal)  +20.0     0         --         --        --      --          Tile trial placement, 2
T4   tile   placement (ideal)  +29.6     0         --         --        --      --          Tile trial placement, 2
T5   tile   placement (ideal)  +36.8     0         +23.0      --        --      4,822.6     Tile trial placement, 4
T6   tile   global route       +15.6     0         +16.5      0         --      --          Tile clock tree and routing
T6   tile   detailed route     --        --        --         0         0       --          Tile clock tree and routing
P1   top    placement (ideal)  -330      --        --         --        --      --          Top trial placement, 1
P2   top    placement (ideal)  -792      --        --         --        --      --          Top trial placement, 1
P4   top    placement (ideal)  +19.4     0         -11.8      --        --      6,793.0     Top trial placement, 2
P4   top    global route       -392.5    -2,778    --         16        --      --          Top trial placement, 3
P5   top    placement (ideal)  +22.0     0         -11.8      --        --      6,767.2     Top trial placement, 4
T7   tile   global route       +8.7      0         +14.9      0         --      5,172.2     Tile first pass to GDS, 2
T7   tile   sign-off           +0.4      0         +7.9       0         0       5,172.2     Tile first pass to GDS, 5
P6   top    placement (ideal)  +13.2     0         -49.3      --        --      6,836.4     Top first pass to GDS, 1
P6   top    clock tree         -151.4    -5,210    -157.7     --        --      --          Top first pass to GDS, 3
P6   top    global route       --        --        --         25,500+   --      --          Top first pass to GDS, 4
P7   top    placement (ideal)  +4.3      0         -49.4      --        --      6,862.3     Top first pass to GDS, 1
P7   top    clock tree         -73.2     -1,460    -140.7     --        --      --          Top first pass to GDS, 3
P7   top    global route       -280.3    -15,700   -187.2     7         --      --          Top first pass to GDS, 4
P7   top    detailed route     --        --        --         --        15,749  --          Top first pass to GDS, 5
P8   top    placement (ideal)  +4.3      0         -49.2      --        --      6,926.1     Top registered read data
P8   top    global route       -235.7    -42,387   -392.5     39        --      --          Top registered read data
T8   tile   clock tree         +10.0     0         +14.0      --        --      --          Tile second pass, 1
T8   tile   sign-off           +7.8      0         +7.0       0         0       5,221.3     Tile second pass, 2
P9   top    clock tree         -21.9     -122      -108.9     --        --      --          Top clock tree rework, 3
P9   top    global route       -242.6    -15,934   -136.9     0         --      --          Top clock tree rework, 3
P9   top    groute repair      -85.8     -1,353    -192.6     0         --      --          Top second pass to GDS, 1
P9   top    detailed route     --        --        --         --        1       --          Top second pass to GDS, 2
P9   top    sign-off           -314.1    --        -137.2     0         1       8,086.9     Top second pass to GDS, 3
T9   tile   sign-off           +12.2     0         +9.5       0         0       5,252.5     RTL changes after the freeze, 1
P10  top    clock tree         -26.2     -262      -107.2     --        --      --          Top third pass to GDS, 2
P10  top    global route       -77.2     -1,472    -88.4      0         --      --          Top third pass to GDS, 2
P10  top    groute repair      -17.8     -169      -76.6      0         --      --          Top third pass to GDS, 2
P10  top    detailed route     --        --        --         --        0       --          Top third pass to GDS, 3
P10  top    sign-off           -105.8    --        -96.8      0         0       8,147.1     Top third pass to GDS, 4
T10  tile   sign-off           +12.8     0         +8.6       0         0       5,252.2     Top fourth pass to GDS, 3
P11  top    clock tree         -3.5      -7        -41.9      --        --      --          Top fourth pass to GDS, 2
P11  top    global route       -193.4    -4,472    -65.7      0         --      --          Top fourth pass to GDS, 2
P11  top    groute repair      -1.4      -1        -67.3      0         --      --          Top fourth pass to GDS, 2
P11  top    detailed route     --        --        --         --        0       --          Top fourth pass to GDS, 4
P11  top    sign-off           -76.9     --        -71.3      0         0       8,166.1     Top fourth pass to GDS, 5
T11  tile   sign-off           +11.4     0         +9.2       0         0       5,252.2     Top fifth pass to GDS, 2
P12  top    clock tree         -5.3      -12       -42.0      --        --      --          Top fifth pass to GDS, 3
P12  top    global route       -177.5    -4,093    -70.8      0         --      --          Top fifth pass to GDS, 3
P12  top    groute repair      +5.2      0         -53.4      0         --      --          Top fifth pass to GDS, 3
P12  top    detailed route     --        --        --         --        0       --          Top fifth pass to GDS, 5
P12  top    ECO and final      -69.0     -669      -57.8      --        0       8,212.5     Top fifth pass to GDS, 5
P12  top    sign-off           -69.0     --        -58.5      0         0       8,212.5     Top fifth pass to GDS, 6
T12  tile   sign-off           +11.4     0         +9.2       0         0       5,252.2     Top sixth pass to GDS, 2
P13  top    clock tree         +5.7      0         -25.5      --        --      --          Top sixth pass to GDS, 3
P13  top    global route       -118.5    -2,314    -52.7      0         --      --          Top sixth pass to GDS, 3
P13  top    groute repair      +5.0      0         -52.7      0         --      --          Top sixth pass to GDS, 3
P13  top    detailed route     --        --        --         --        0       --          Top sixth pass to GDS, 4
P13  top    extracted route    -58.4     -303      -30.6      --        0       --          ECO route cap and margins, 3
P13  top    first ECO round    --        --        --         --        850     --          ECO route cap and margins, 1
P13  top    setup at 30 ps     +29.8     0         -52.7      0         --      --          ECO route cap and margins, 4
S1   top    placement (ideal)  +3.3      0         -48.7      --        --      --          Edges at the tile inputs, 5
S1   top    clock tree         +9.1      0         -34.9      --        --      --          Edges at the tile inputs, 6
S1   top    groute repair      +1.4      0         -46.7      0         --      --          Edges at the tile inputs, 6
S2   top    global route       -62.3     -2,395    -31.0      0         --      --          Edges at the tile inputs, 6
S2   top    groute repair      +0.8      0         -46.8      0         --      --          Edges at the tile inputs, 6
C1   top    clock tree         -13.0     -69       +3.1       --        --      --          Central clock trunk, 3
P14  top    clock tree         -9.9      -27       +3.3       --        --      --          Top seventh pass (P14), 3
P14  top    global route       -75.6     -1,236    -14.9      0         --      --          Top seventh pass (P14), 4
P14  top    groute repair      +29.3     0         --         --        --      --          Top seventh pass (P14), 4
T13  tile   sign-off           +12.2     0         +9.5       0         0       5,252.5     Top eighth pass (P15), 1
P15  top    clock tree         -9.9      -27       +3.3       --        --      --          Top eighth pass (P15), 2
P15  top    global route       -62.6     -1,183    -13.6      0         --      --          Top eighth pass (P15), 3
P15  top    groute repair      -20.3     -221      +9.7       0         --      --          Top eighth pass (P15), 3
T14  tile   sign-off           +13.1     0         +9.6       0         0       5,252.5     Top tenth pass (P17), 2
P17  top    clock tree         +10.3     0         +2.7       --        --      --          Top tenth pass (P17), 3
P17  top    global route       -63.2     -1,535    -12.9      0         --      --          Top tenth pass (P17), 4
P17  top    groute repair      -22.5     -318      +14.0      0         --      --          Top tenth pass (P17), 4
P17  top    detailed route     --        --        --         --        15,612  --          Top tenth pass (P17), 4
P17  top    groute repair      +24.4     0         +12.3      0         --      --          Top tenth pass (P17), 6
P17  top    detailed route     --        --        --         --        0       --          Top tenth pass (P17), 6
P17  top    ECO round 1        +8.6      --        --         --        688     --          Top tenth pass (P17), 8
P17  top    ECO round 1 again  +3.2      0         +6.1       --        0       --          Top tenth pass (P17), 8
P17  top    flat timing        -34.8     --        +6.1       --        --      --          Top tenth pass (P17), 10
P17  top    sign-off           -27.2     --        +6.1       0         0       8,630.7     Top eleventh pass (P18), 0
P18  top    clock tree         +10.3     0         +2.7       --        --      --          Top eleventh pass (P18), 3
P18  top    groute repair      +27.0     0         +11.7      0         --      --          Top eleventh pass (P18), 3
P18  top    detailed route     --        --        --         --        0       --          Top eleventh pass (P18), 3
P18  top    ECO round 1        -0.4      --        -2.9       --        626     --          Top eleventh pass (P18), 4
P18  top    ECO round 1 again  --        --        --         --        0       --          Top eleventh pass (P18), 4
P18  top    ECO round 2        +2.6      0         +8.0       --        --      8,631.4     Top eleventh pass (P18), 5
P18  top    flat timing        +2.6      --        +8.0       --        --      --          Top eleventh pass (P18), 6
P18  top    sign-off (cut)     --        --        --         --        --      --          Top eleventh pass (P18), 6
T15  tile   sign-off           +13.3     0         +9.0       0         0       5,252.2     Top twelfth pass (P19), 2
P19  top    clock tree         +10.3     0         +2.7       --        --      --          Top twelfth pass (P19), 1
P19  top    groute repair      +20.9     0         +11.7      0         --      --          Top twelfth pass (P19), 1
P19  top    detailed route     --        --        --         --        0       --          Top twelfth pass (P19), 1
P19  top    ECO round 1        -1.8      --        -3.1       --        0       --          Top twelfth pass (P19), 4
P19  top    ECO round 2        +5.1      0         +9.7       --        --      8,631.4     Top twelfth pass (P19), 5
P19  top    flat timing        +7.0      --        +9.7       --        --      --          Top twelfth pass (P19), 7
P19  top    sign-off           +5.1      --        +9.7       0         0       8,631.4     Top twelfth pass (P19), 7
T16  tile   sign-off           +12.8     0         +8.6       0         0       5,252.2     Top thirteenth pass (P20), 2
P20  top    placement (ideal)  +3.8      0         --         --        --      --          Top thirteenth pass (P20), 3
P20  top    clock tree         -2.6      -2.6      +5.7       --        --      --          Top thirteenth pass (P20), 3
P20  top    groute repair      +18.5     0         +15.2      0         --      --          Top thirteenth pass (P20), 1
P20  top    detailed route     --        --        --         --        6       --          Top thirteenth pass (P20), 1
P20  top    ECO round 1        -34.4     -129.1    -4.2       --        --      --          Top thirteenth pass (P20), 1
P20  top    ECO round 1 (10)   +5.4      --        --         --        224     --          Top thirteenth pass (P20), 4
P20  top    ECO round 1 (4)    +5.4      --        --         --        102     --          Top thirteenth pass (P20), 4
P20  top    ECO 1, sessions    +5.4      --        --         --        3       --          Top thirteenth pass (P20), 6
P20  top    ECO 1, cell moved  +5.4      --        --         --        0       --          Top thirteenth pass (P20), 6
P20  top    ECO round 2        -9.8      -12.8     -27.4      --        --      --          Top thirteenth pass (P20), 7
P20  top    ECO 2, try 2       +8.7      --        --         --        1       --          Top thirteenth pass (P20), 7
P20  top    ECO 2, try 3       --        --        --         --        0       --          Top thirteenth pass (P20), 7
P20  top    final (ECO 2)      -68.8     -263.1    -34.2      --        0       8,740.4     Top thirteenth pass (P20), 7
P20  top    ECO 2, pins moved  +5.4      --        --         --        0       --          Top thirteenth pass (P20), 8
P20  top    final, pins moved  +1.1      0         -11.9      --        0       8,739.6     Top thirteenth pass (P20), 8
P20  top    ECO 2, no root up  +5.4      --        --         --        0       --          Top thirteenth pass (P20), 8
P20  top    final              +1.8      0         +2.1       --        0       8,738.4     Top thirteenth pass (P20), 8
P20  top    sign-off           +1.8      0         +2.1       --        0       8,738.4     Top thirteenth pass (P20), 9
T16  tile   sign-off again     +12.8     0         +8.6       0         0       5,252.2     Top thirteenth pass (P20), 9
P21  top    placement (ideal)  +0.1      0         --         --        --      --          Top thirteenth pass (P20), 5
P21  top    clock tree         -12.0     --        +9.2       --        --      --          Top thirteenth pass (P20), 5
P21  top    groute repair      -215.4    -935.1    +14.5      0         --      --          Top thirteenth pass (P20), 5
T17  tile   sign-off           +13.1     0         +9.6       0         0       5,252.5     Top fourteenth pass (P22), 1
P22  top    placement (ideal)  +2.0      0         --         --        --      --          Top fourteenth pass (P22), 2
P22  top    clock tree         -6.0      -21.8     +2.8       --        --      --          Top fourteenth pass (P22), 2
P22  top    global route       -277.8    -16,141   -52.5      61        --      --          Top fourteenth pass (P22), 3
P22  top    placement (ideal)  +1.1      0         --         --        --      --          Top fourteenth pass (P22), 3
P22  top    clock tree         +2.4      0         +2.7       --        --      --          Top fourteenth pass (P22), 3
P22  top    groute repair      +15.1     0         +2.7       0         --      --          Top fourteenth pass (P22), 3
===  =====  =================  ========  ========  =========  ========  ======  ==========  ===========================
