==========
Run table
==========

Each run that decided something is listed below, with its record beside this
file. E2, the ECO stage run on R5's routed layout, is recorded with run R6.
R6's ECO stage, sign-off and the clock routing trials L1 to L4 on its
databases are recorded in ``r6-eco-restarts-and-clock-joins.rst``; R7, which
adds the clock stage on R6's ECO database, with its trials T1 to T6 and
attempts R7a to R7c, in ``r7-clock-stage.rst``; R8, whose clock stage
routes the nets at crowded clock pins with their neighbours freed, with its
attempts R8a to R8c, in ``r8-crowded-pins.rst``; R9, release 1.0 rebuilt
from a clean checkout and stopped at detailed routing, in
``r9-clean-rebuild.rst``; R10, the same rebuild run to the end alone, in
``r10-clean-rebuild.rst``; E3, ECO 1 on release
1.0's layout, in ``e3-eco1.rst``; E4, release 1.1 rebuilt by ``make eco1``,
in ``e4-eco1-rebuild.rst``; E5, ECO 2's first attempt on release 1.1's
layout, in ``e5-eco2-spares.rst``; E6, ECO 2 with a tie cell beside each
spare, in ``e6-eco2-tie-per-spare.rst``; R11, release 2.0 laid out from
the repaired RTL, in ``r11-repaired-rtl.rst``. Timing is at SS in func mode. Placement figures use estimated
parasitics, so hold, overflow and DRC are given only from global routing on.

=====  ==========  =========  ========  ========  ======  ========  ======  =========  =====================
Run    RTL         Stage      WNS (ps)  TNS (ps)  Hold    Overflow  DRC     Cells      Core area (um2)
=====  ==========  =========  ========  ========  ======  ========  ======  =========  =====================
P1     8809e04     placement  +1.5      0         --      --        --      86,448     29,871.5 (54.66%)
P2     13158b5     placement  -16.8     -856.9    --      --        --      82,655     28,739.4 (54.92%)
C1     13158b5     tree, no   -74.9     -27,101   -74.9   --        --      --         --
                   repair
C2     13158b5     tree and   +7.3      0         +4.9    --        --      --         --
                   repair
R1     13158b5     global     -398.6    -261,958  -85.7   0         --      --         --
                   route
R1     13158b5     global     +7.0      0         +5.0    --        --      86,031     --
                   route,
                   repaired
R2     13158b5     detailed   --        --        --      --        66,370  --         --
                   route,
                   stopped
C3     13158b5     tree       --        --        --      --        --      --         --
                   trials
R3     13158b5     global     -12.8     -111.3    -6.0    0         --      --         --
                   route
R3     13158b5     signed     -53.2     -2,657    +2.4    --        32,965  86,402     28,739.4 (56.79%)
                   off,
                   routed
E1     13158b5     ECO trial  -53.2     -2,657    -0.1    --        --      --         --
                   on R3,
                   extracted
R4     13158b5     placement  -8.9      -421.5    --      --        --      --         --
R4     13158b5     global     -10.6     -279.1    -10.0   0         --      --         --
                   route
R4     13158b5     global     +22.0     0         +5.0    --        --      --         --
                   route,
                   repaired
R5     eba4fe1     placement  -11.1     -295.5    --      --        --      --         28,739.4 (52.52%)
R5     eba4fe1     global     -33.5     -1,901.6  -5.2    0         --      --         --
                   route
R5     eba4fe1     global     +18.5     0         +5.0    --        --      --         --
                   route,
                   repaired
R5     eba4fe1     detailed   --        --        --      --        0       --         --
                   route,
                   9 passes
R5     eba4fe1     sign-off,  -18.8     -38.3     -4.8    --        --      85,735     28,739.4
                   part,
                   extracted
E2     eba4fe1     ECO on     -4.9      -4.9      -7.4    --        0       85,821     28,739.4
                   R5, sign-
                   off part
R6     eba4fe1     global     -24.5     -635.6    -11.5   0         --      --         --
                   route
R6     eba4fe1     global     +41.1     0         +4.9    --        --      --         --
                   route,
                   repaired
R6     eba4fe1     detailed   +25.2     0         -4.6    --        0       85,197     28,739.4
                   route, 5
                   passes
R6     eba4fe1     ECO,       +24.8     0         +4.5    --        0       85,281     28,739.4
                   extracted
R6     eba4fe1     sign-off,  +24.8     0         +3.4    --        0       85,281     28,739.4
                   full
R7     eba4fe1     clock      +23.4     --        +4.1    --        0       85,281     28,739.4
                   stage
                   trial T5,
                   extracted
R7     eba4fe1     sign-off,  +26.9     0         +1.7    --        0       85,281     28,739.4
                   full, R7c
R8     eba4fe1     sign-off,  +26.7     0         +1.7    --        0       85,281     28,739.4
                   full, R8b
                   and R8c
R8     eba4fe1     release    +26.7     0         +1.7    --        0       85,281     28,739.4
                   run, 1.0
R9     eba4fe1     clean      --        --        --      --        --      --         --
                   rebuild,
                   stopped
                   at route
R10    eba4fe1     clean      +26.7     0         +1.7    --        0       85,281     28,739.4
                   rebuild,
                   sign-off,
                   full
E3     eba4fe1,    ECO 1,     -20.4     -20.4     +6.2    --        0       --         --
       eco1        routed,
                   extracted
E3     eba4fe1,    sign-off,  +2.2      0         +7.2    --        0       85,983     28,739.4
       eco1        full, 1.1
E3     eba4fe1,    release    +2.2      0         +7.2    --        0       85,983     28,739.4
       eco1        run, 1.1
E4     eba4fe1,    make eco1  +2.2      0         +7.2    --        0       85,983     28,739.4
       eco1        rebuild,
                   equal to
                   E3
E5     eba4fe1,    ECO 2,     --        --        --      --        227     88,027     28,739.4
       eco1        tie route,
                   stopped
                   in pass
                   19
E6     eba4fe1,    ECO 2,     +2.2      0         +7.2    --        0       91,565     28,739.4
       eco1        sign-off,
                   full, 1.2
R11    a96b070     placement  -4.6      -39.9     --      --        --      --         --
R11    a96b070     global     -16.3     -235.0    -4.1    0         --      --         --
                   route
R11    a96b070     global     +40.1     0         +5.0    --        --      --         --
                   route,
                   repaired
R11    a96b070     detailed   +23.6     0         -3.9    --        0       --         --
                   route, 8
                   passes,
                   extracted
R11    a96b070     ECO,       +24.0     0         +6.9    --        0       --         --
                   extracted
R11    a96b070     fix,       +20.6     0         +7.2    --        0       --         --
                   extracted
R11    a96b070     sign-off   +20.6     0         +7.2    --        0       85,806     28,739.4
                   before the
                   second
                   clock
                   stage
R11    a96b070     sign-off,  +21.9     0         +7.2    --        0       85,806     28,739.4
                   full, 2.0
R11    a96b070     release    +21.9     0         +7.2    --        0       85,806     28,739.4
                   run, 2.0
=====  ==========  =========  ========  ========  ======  ========  ======  =========  =====================
