Runs
====

Every run that decided something has a record beside this table. WNS and TNS
are setup at the slow corner in ps, hold at the fast corner, all from the
flow's own reports unless the record says otherwise. A dash means the run did
not reach the stage that gives the figure.

====  ==============================  ==============  ======  ========  ======  ========  =====  ============
Run   Purpose                         Stage           WNS     TNS       Hold    Overflow  DRC    Cell area
====  ==============================  ==============  ======  ========  ======  ========  =====  ============
001   First synthesis, LANES = 8      synthesis       --      --        --      --        --     18,400 um2
002   LANES = 2 through placement     placement       -1.6    -1.6      --      --        --     9,650 um2
003   Function checks in sign-off     --              --      --        --      --        --     --
004   Frozen RTL, back end            global route    0       0         +10.0   0         --     10,439 um2
005   Detailed route of run 004       detailed route  --      --        --      --        7,084  --
006   Per-layer routing reserves      global route    0       0         +10.0   0         --     --
007   Rebuild, detailed route         sign-off        -42.1   -181.5    +2.4    0         2      11,157 um2
008   Repair on the routed database   repair          +17.9   0         +5.1    --        --     --
009   Fixes at cause, 2:1 die         sign-off        +24.6   0         -6.5    0         0      11,425 um2
010   Repair, recovery, release       sign-off        +15.2   0         +5.2    --        0      11,427 um2
011   Release 1.1, clean rebuild      sign-off        +15.0   0         +2.4    0         0      11,289 um2
012   Clock balance on routes, 1.2    sign-off        +15.0   0         +0.9    0         0      11,374 um2
013   SRAM lead, release 1.3          sign-off        +15.0   0         +0.9    0         0      11,374 um2
014   Reset port, lines, clock pins   sign-off        +15.0   0         +2.2    0         0      11,353 um2
====  ==============================  ==============  ======  ========  ======  ========  =====  ============
