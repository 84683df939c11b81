Runs
====

Each run is recorded in the file named in the first column. Timing is at the slow corner with 5% OCV, core_clk setup, and ideal register clocks before a clock tree. Sign-off rows give the sign-off command's own figures, and their DRC column counts the kit decks' markers. Area is standard cells and macros.

================================= ======= =============== ========= ========== ========= ======== ===== ================
Record                            Commit  Stage reached   WNS (ns)  TNS (ns)   Hold (ns) Overflow DRC   Area (mm2)
================================= ======= =============== ========= ========== ========= ======== ===== ================
synth-tile-side.rst               fe69a6d synthesis       n/a       n/a        n/a       n/a      n/a   0.94 (cells)
place-01-ripple.rst               fe69a6d placement       -45.63    -37,692    not run   not run  n/a   1.78
place-02-repair.rst               791edc7 placement       -15.93    -18,523    not run   not run  n/a   1.99
place-03-closed.rst               e2c894f global route    -0.102    -4.58      not run   0        n/a   2.10
place-04-decoder.rst              b111aa2 placement       -0.034    -0.034     not run   not run  n/a   2.07
cts-01-first-tree.rst             9d24ef5 clock tree      -0.178    -8.27      +0.030    0        n/a   2.30
cts-02-tx-window.rst              74f6e51 clock tree      -0.278    -1.17      +0.049    0        n/a   2.27
cts-03-crossings-hold.rst         e34c6e7 clock tree      +0.001    0          +0.046    0        n/a   2.28
route-01-first-route.rst          e34c6e7 sign-off        -0.872    -3.58      -0.187    0        22259 2.30
route-02-eco.rst                  39c6294 sign-off        -0.382    -4.36      -0.270    0        22032 2.32
route-03-pin-registers.rst        1d34345 global route    -0.437    -1.18      +0.050    2031     n/a   2.14
route-03-pin-registers.rst        a916de5 global route    -0.597    -8.07      +0.050    79       n/a   2.15
route-04-closure.rst              d930e22 sign-off        -0.240    -1.38      -0.126    0        0     2.39
route-05-closure.rst (run 5)      f7d4406 ECO, cut off    -0.799    not kept   -0.281    0        n/a   not kept
route-05-closure.rst (run 6)      680e957 placement, cut  +0.058    0          not run   not run  n/a   2.18
route-05-closure.rst (run 7)      c07667e sign-off, part  -0.036    -0.060     +0.031    0        n/a   2.44
route-05-closure.rst (run 8)      07f6b26 ECO, stopped    -0.170    -4.14      -0.103    0        n/a   2.44
route-05-closure.rst (run 9)      4d114f6 sign-off, part  +0.007    0          +0.031    0        n/a   2.45
route-05-closure.rst (run 11)     23b48d4 sign-off        +0.0065   0          +0.021    0        0     2.45
release-1.0-rebuild.rst           e424852 GDS, stopped    -0.051    -0.080     +0.025    0        n/a   not kept
release-1.1.rst (builds A and B)  d2e3db5 timing ECO      +0.084    0          +0.023    0        n/a   not kept
release-1.1.rst (abd3939)         abd3939 sign-off, fail  +0.084    0          +0.023    0        n/a   2.44
release-1.1.rst (4b0dc6c)         4b0dc6c sign-off        +0.084    0          +0.023    0        0     2.44
release-1.2.rst (build X1)        0cccebd route           +0.079    0          -0.014    0        n/a   not kept
release-1.2.rst (builds A, B)     764ad9d clock tree      -0.014    -0.020     +0.050    n/a      n/a   2.44
release-1.2.rst (builds 1, 2)     bf9d443 timing ECO      +0.031    0          +0.051    0        0     2.46
search-repair.rst (builds 1, 2)   6f9c022 GDS, hold fail  +0.221    0          -0.078    0        n/a   2.46
search-repair.rst (build 1)       35b6a74 sign-off, fail  +0.221    0          +0.018    0        0     2.46
search-repair.rst (build 1)       d123026 sign-off, cut   +0.221    0          +0.018    0        n/a   2.46
search-repair.rst (build 1)       fa8081d sign-off        +0.221    0          +0.018    0        0     2.46
================================= ======= =============== ========= ========== ========= ======== ===== ================
