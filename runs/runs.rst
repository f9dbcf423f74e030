==============
Runs of record
==============

Each run that decided something is listed below, with the stage it reached.
Setup is at the slow corner (1.08 V, 125 C) with 5 % derates and 220 ps of
uncertainty, hold at the fast corner. Placement figures rest on ideal clocks.
A dash means that the stage did not produce the figure.

==============================  ======  ===============  =========  =========  =========  ========  =====  ============
Run (record)                    Level   Stage reached    WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)
==============================  ======  ===============  =========  =========  =========  ========  =====  ============
First placement                 tile    placement        +0.080     0          +0.092     0         -      498,911
First placement                 top     placement        +0.005     0          -0.520     0         -      1,157,351
Tile clock tree (100 um)        tile    clock tree       -0.831     -          +0.045     -         -      -
Tile clock tree (200 um)        tile    clock tree       +0.046     0          +0.025     -         -      559,450
Tile routing                    tile    global route     -0.359     -1.69      -0.032     0         -      -
Tile routing, sign-off          tile    GDS, sign-off    -1.630     -22.95     +0.035     0         0      -
Top clock trunk                 top     clock tree       -0.795     -61.2      +0.040     -         -      1,185,690
Top clock trunk                 top     global route     -0.902     -59.0      +0.047     0         -      -
Tile rebuild                    tile    global route     -0.043     -0.120     +0.050     0         -      570,576
Tile rebuild, sign-off          tile    GDS, sign-off    -0.406     -1.086     -0.021     0         0      572,309
Top rebuild                     top     placement        +0.114     0          -0.522     0         -      -
Top rebuild                     top     global route     +0.051     0          +0.038     0         -      1,192,790
Top rebuild                     top     detailed route   -          -          -          0         0      -
First sign-off of routed top    top     GDS, sign-off    +0.056     0          +0.017     0         178    -
Tile closure                    tile    global route     -0.043     -0.101     +0.045     0         -      -
Tile closure                    tile    GDS, sign-off    -0.056     -0.056     +0.054     0         0      556,157
Top on the closed tile          top     global route     -0.304     -0.771     +0.050     58        -      1,196,174
Top on the closed tile          top     GDS, ECO         -0.136     -0.388     +0.010     58        -      -
Routed ECO                      tile    GDS, sign-off    +0.015     0          +0.054     0         0      556,139
Routed ECO, clock trial         top     detailed route   -          -          -          -         3,732  -
Routed ECO                      top     GDS, sign-off    +0.075     0          +0.027     -         0      1,201,300
Clean sign-off run              tile    GDS, sign-off    -0.047     -0.055     +0.032     0         0      558,037
Clean sign-off run, 120 rows    top     global route     -0.147     -0.430     +0.050     62        -      1,201,345
Clean sign-off run              top     placement        -          -          -          -         -      -
Tile with the hold-cell limit   tile    GDS, sign-off    +0.112     0          +0.052     0         0      560,385
Strip regions, unguided         top     global route     -0.491     -          -          8         -      1,026,110
Strip regions, variant C        top     global route     -2.035     -          -          4,893     -      1,050,262
Second clean sign-off run       tile    GDS, sign-off    +0.112     0          +0.052     0         0      560,385
Second clean sign-off run       top     global route     -0.255     -0.270     +0.050     185       -      1,206,767
Second clean sign-off run       top     GDS, sign-off    -0.180     -0.659     +0.021     -         -      -
Third clean sign-off run        tile    GDS, sign-off    +0.112     0          +0.052     0         0      560,385
Third clean sign-off run        top     global route     -0.255     -0.270     +0.050     185       -      1,206,767
Third clean sign-off run        top     GDS, sign-off    +0.077     0          +0.010     -         0      1,215,000
Fourth clean sign-off run       tile    GDS, sign-off    +0.112     0          +0.052     0         0      560,385
Fourth clean sign-off run       top     global route     -0.255     -0.270     +0.050     185       -      1,206,767
Fourth clean sign-off run       top     GDS, sign-off    +0.077     0          +0.010     -         0      1,215,000
Fifth clean sign-off run        tile    GDS, sign-off    +0.112     0          +0.052     0         0      560,385
Fifth clean sign-off run        top     global route     -0.255     -0.270     +0.050     185       -      1,206,767
Fifth clean sign-off run        top     GDS, sign-off    +0.077     0          +0.010     -         0      1,215,000
Area revision, trial            tile    global route     -0.322     -3.058     +0.018     0         -      490,962
Area revision, trial            tile    routed ECO       +0.065     0          +0.029     0         0      491,151
Area revision, trial            top     placement        +0.027     0          -0.516     -         -      935,436
Area revision, trial            top     global route     -0.306     -1.788     +0.050     8         -      1,065,508
Area revision, trial            top     final stage      -0.289     -1.171     +0.024     -         -      -
Area revision, trial            top     routed ECO       -0.133     -0.133     +0.025     -         -      -
Area revision, trial, 2nd pass  top     routed ECO       +0.069     0          +0.025     -         -      -
Sixth clean sign-off run        tile    GDS, sign-off    +0.065     0          +0.017     0         0      491,151
Sixth clean sign-off run        top     global route     -0.149     -0.149     +0.013     123       -      1,063,451
Sixth clean sign-off run        top     final, round 1   -0.478     -          -0.055     -         -      -
Far clock buffers moved         top     global route     -0.164     -0.701     +0.050     1,578     -      1,068,348
Seventh clean sign-off run      tile    GDS, sign-off    +0.065     0          +0.017     0         0      491,151
Seventh clean sign-off run      top     global route     +0.008     0          +0.050     100       -      1,059,648
Seventh clean sign-off run      top     final stage      -0.965     -120.093   +0.017     -         -      -
Seventh clean sign-off run      top     GDS, sign-off    +0.088     0          +0.020     -         0      1,066,452
Eighth clean sign-off run       tile    GDS, sign-off    +0.065     0          +0.017     0         0      491,151
Eighth clean sign-off run       top     global route     +0.008     0          +0.050     100       -      1,059,648
Eighth clean sign-off run       top     final stage      -0.965     -120.093   +0.017     -         -      -
Eighth clean sign-off run       top     GDS, sign-off    +0.087     0          +0.019     -         0      1,066,466
Rebuild of release 1.1          tile    GDS, sign-off    +0.065     0          +0.017     0         0      491,151
Rebuild of release 1.1          top     GDS, sign-off    +0.087     0          +0.019     -         0      1,066,466
Ninth sign-off run              tile    GDS, sign-off    +0.065     0          +0.017     0         0      491,151
Ninth sign-off run, 0.62        top     placement        -          -          -          -         -      -
Ninth, placement at 0.64        top     placement        +0.071     0          -0.529     -         -      1,051,327
Ninth, placement at 0.67        top     placement        +0.144     0          -0.515     -         -      -
Ninth sign-off run              top     clock tree       +0.301     0          +0.039     -         -      1,190,822
Ninth sign-off run              top     global route     -0.234     -0.9       +0.018     5,191     -      -
Tenth sign-off run              tile    GDS, sign-off    +0.065     0          +0.017     0         0      491,151
Tenth, placement at 0.62        top     placement        +0.068     0          -0.527     -         -      1,050,712
Tenth, placement at 0.64        top     placement        -0.018     -0.018     -0.514     -         -      1,049,757
Tenth, 0.64 trial               top     global route     -0.179     -1.113     +0.050     111       -      -
Tenth sign-off run              top     clock tree       +0.182     0          +0.041     -         -      1,186,716
Tenth sign-off run              top     global route     +0.033     0          +0.050     104       -      1,192,204
Tenth sign-off run              top     final stage      -0.596     -1.125     +0.036     -         -      -
Tenth sign-off run              top     GDS, sign-off    +0.107     0          +0.033     -         0      1,197,197
Eleventh sign-off run           tile    GDS, sign-off    +0.065     0          +0.017     0         0      491,151
Eleventh sign-off run           top     global route     +0.033     0          +0.050     104       -      1,192,204
Eleventh sign-off run           top     final stage      -0.596     -1.125     +0.036     -         -      -
Eleventh sign-off run           top     GDS, sign-off    +0.107     0          +0.033     -         0      1,197,197
Twelfth run, diodes held 0.66   tile    final stage      -0.320     -0.596     +0.029     -         -      -
Twelfth run, diodes held 0.66   tile    routed ECO       -2.403     -34.61     +0.029     -         -      -
Twelfth run, diodes free        tile    final stage      -0.444     -1.081     +0.030     -         -      -
Twelfth run, diodes free        tile    routed ECO       +0.127     0          +0.030     -         -      -
Twelfth run, diodes at grt      tile    final stage      +0.002     0          +0.035     -         -      -
Twelfth run, diodes at grt      tile    routed ECO       -0.760     -2.311     +0.035     -         -      -
Twelfth sign-off run            tile    global route     -0.160     -0.658     +0.016     0         -      493,782
Twelfth sign-off run            tile    GDS, sign-off    +0.057     0          +0.041     0         0      493,901
Twelfth sign-off run            top     global route     -0.341     -2.193     +0.050     70        -      1,205,130
Twelfth sign-off run            top     final stage      -0.031     -0.059     +0.038     -         -      -
Twelfth sign-off run            top     GDS, sign-off    +0.114     0          +0.039     -         0      1,209,800
Thirteenth sign-off run         tile    global route     -0.160     -0.658     +0.016     0         -      493,782
Thirteenth sign-off run         tile    GDS, sign-off    +0.057     0          +0.041     0         0      493,901
Thirteenth sign-off run         top     global route     -0.341     -2.193     +0.050     70        -      1,205,130
Thirteenth sign-off run         top     GDS, sign-off    +0.114     0          +0.039     -         0      1,209,800
==============================  ======  ===============  =========  =========  =========  ========  =====  ============

The records are *First placement of the tile and the top*, *Tile clock tree,
routing and sign-off*, *Top clock trunk and strip tree*, *Top rebuilt on the
retimed RTL*, *Tile rebuild after the read path change*, *First sign-off of the
routed top*, *Tile closure on sign-off parasitics and balanced clocks*, *Top
on the closed tile*, *Routed ECO at both levels*, *Clean sign-off run*, *Module regions for the top's strip*, *Second clean sign-off run*, *Third clean sign-off run*, *Fourth clean sign-off run*, *Fifth clean sign-off run*, *Area by unit*
(the trial build of the area revision's outline) and *Sixth clean sign-off run*
(its far clock buffer row is the variant of commit 1832bac on that run's placement, at four threads), *Seventh clean
sign-off run* (its top's sign-off failed on one capacitance item),
*Eighth clean sign-off run* (release 1.1) and *Ninth sign-off run* (the RTL
with the mends of findings C1 and A12, which stopped in the top's global route
stage; its 0.62 row is the diverged placement, its global route row the
figures after the stage's repair, before detailed placement stopped it), and
*Tenth sign-off run* (that RTL on the strip of 131 rows, signed off at both
levels from side builds; its 0.64 rows are the side trial that was not taken)
*Eleventh sign-off run* (one clean ``make signoff`` of that design,
release 1.2, whose layouts are the tenth run's byte for byte) and *Twelfth
sign-off run* (antenna diodes on the inputs of the hardened blocks, signed
off at both levels from side builds; its tile rows named after the diodes
are the trials at eight threads from one synthesis, "grt" meaning global
route), and *Thirteenth sign-off run* (one clean ``make signoff`` of those
sources, release 1.3, whose layouts are the twelfth run's byte for byte).
The releases that the third, fourth, fifth and eighth clean runs and the
eleventh and thirteenth runs built, a rebuild
of release 1.0.2 on a second machine and the rebuild of release 1.1 (rows
*Rebuild of release 1.1*), are in *Releases*. The clock trial row's DRC
figure is the detailed router's own count when that run was stopped. The
clean run's 120-row global route row is the experiment on the previous
tile's views, its placement row the diverged placement that stopped the run,
and the tile with the hold-cell limit was built from the clean run's
placement in a clone of its own. The strip region rows are global routes of placed
databases without a clock tree, at four threads (area is the placed cells'). The first tile sign-off row is the whole ``signoff
run`` on the routed tile of commit e575297. From *First sign-off of the routed
top* on, the flow scales wire capacitance as sign-off does (1.12 slow, 0.88
fast), so its figures compare directly with sign-off's. Sign-off rows give
sign-off's own figures; the figures of each sign-off run are also in
``runs/signoff.csv``.
