Runs
====

Each row is a layout run of a level that decided something. Slacks are the
worst over the sign-off corners, setup at SS and hold at FF, from extracted
parasitics. Overflow is that of the final global route and DRC counts the
router's markers and the deck's judged rules. Area is the placed standard-cell
area without fill, taps or macros.

=== ======== ============== ======== ======== ======== ========= ====== ==========
Run Level    Stage reached  WNS (ps) TNS (ps) Hold     Overflow  DRC    Area (um2)
                                              (ps)
=== ======== ============== ======== ======== ======== ========= ====== ==========
001 dpu_tile GDS, sign-off  +45.0    0        +2.7     0         0      2,608
    (first)  FAIL
001 dpu_tile GDS, sign-off  +55.0    0        +6.1     0         0      2,605
    (final)  PASS
002 dpu_tile global         +110.7   0        -8.9     n/a       n/a    2,413
             placement                        (ideal)
002 top      global         +46.5    0        -7       n/a       n/a    2,124
             placement                        (ideal)
003 top      GDS, sign-off  -4,730   -3.08e6  +6.6     0         0      2,485
    (first)  FAIL
003 top      GDS, sign-off  +151.9   0        +6.6     0         0      2,485
    (final)  PASS
004 cluster  flat timing,   +47.8    0        +0.7     n/a       n/a    n/a
    (flat)   PASS
006 dpu_tile GDS, sign-off  +56.0    0        +7.8     0         0      2,615
    (clean)  PASS
006 top      GDS, sign-off  +131.3   0        +7.4     0         0      2,498
    (clean)  PASS
006 cluster  flat timing,   +48.5    0        +4.5     n/a       n/a    n/a
    (clean)  PASS
007 dpu_tile GDS, sign-off  +34.2    0        +8.2     0         0      2,632
    (review) PASS
007 top      GDS, sign-off  +93.0    0        +10.1    0         0      2,599
    (review) PASS
007 cluster  flat timing,   +34.0    0        +10.1    n/a       n/a    n/a
    (review) PASS
008 dpu_tile routed,        +43.3    0        +7.1     0         0      2,423
    (trial)  outward spine
008 dpu_tile routed,        +51.5    0        +8.5     0         0      2,422
    (trial)  facing spine
008 dpu_tile GDS, sign-off  +61.7    0        +6.8     0         0      2,630
    (clean)  PASS
008 top      GDS, sign-off  +100.5   0        +7.6     0         0      2,510
    (clean)  PASS
008 cluster  flat timing,   +61.3    0        +7.9     n/a       n/a    n/a
    (clean)  PASS
009 dpu_tile GDS, release   +61.7    0        +6.8     0         0      2,630
    (final)  sign-off PASS
009 top      GDS, release   +100.5   0        +7.6     0         0      2,510
    (final)  sign-off PASS
010 dpu_tile GDS, release   +48.3    0        +10.0    0         0      2,755
    (1 GHz)  sign-off PASS
010 top      GDS, release   +38.6    0        +10.8    0         0      2,595
    (1 GHz)  sign-off PASS
010 cluster  flat timing,   +39.8    0        +10.0    n/a       n/a    n/a
    (1 GHz)  PASS
011 dpu_tile GDS, release   +46.2    0        +10.1    0         0      2,677
    (1.2)    sign-off PASS
011 top      GDS, release   +53.3    0        +9.7     0         0      2,554
    (1.2)    sign-off PASS
011 cluster  flat timing,   +35.5    0        +10.0    n/a       n/a    n/a
    (1.2)    PASS
011 dpu_tile GDS, release   +37.9    0        +9.7     0         0      2,802
    (1.2,    sign-off PASS
    1 GHz)
011 top      GDS, release   +65.4    0        +10.2    0         0      2,551
    (1.2,    sign-off PASS
    1 GHz)
011 cluster  flat timing,   +33.7    0        +10.1    n/a       n/a    n/a
    (1.2,    PASS
    1 GHz)
011 top      metal-only     +53.3    0        +9.7     n/a       0      2,554
    (ECO)    ECO, sign-off
             PASS
012 dpu_tile GDS, release   +46.2    0        +10.1    0         0      2,677
    (1.3)    sign-off PASS
012 top      metal-only     +48.8    0        +9.9     n/a       0      2,554
    (1.3)    ECO, release
             sign-off PASS
012 cluster  flat timing,   +46.0    0        +10.0    n/a       n/a    n/a
    (1.3)    PASS
012 dpu_tile GDS, release   +37.9    0        +9.7     0         0      2,802
    (1.3,    sign-off PASS
    1 GHz)
012 top      metal-only     +65.5    0        +10.2    n/a       0      2,551
    (1.3,    ECO, release
    1 GHz)   sign-off PASS
012 cluster  flat timing,   +37.9    0        +10.1    n/a       n/a    n/a
    (1.3,    PASS
    1 GHz)
013 dpu_tile GDS, release   +46.2    0        +10.1    0         0      2,677
    (base 2) sign-off PASS
013 top      GDS, release   +96.3    0        +10.0    0         0      2,565
    (base 2) sign-off PASS
013 cluster  flat timing,   +46.0    0        +8.6     n/a       n/a    n/a
    (base 2) PASS
013 dpu_tile GDS, release   +37.9    0        +9.7     0         0      2,802
    (base 2, sign-off PASS
    1 GHz)
013 top      GDS, release   +69.0    0        +10.0    0         0      2,507
    (base 2, sign-off PASS
    1 GHz)
013 cluster  flat timing,   +37.9    0        +10.0    n/a       n/a    n/a
    (base 2, PASS
    1 GHz)
014 dpu_tile GDS, project    +46.8    0        +5.0     0         0      2,639
    (first,  check FAIL
    1 GHz)   (drop bound)
014 top      GDS, sign-off  n/a      n/a      n/a      0         n/a    n/a
    (second) FAIL (port
             skew), run
             stopped
014 dpu_tile GDS, release   +55.2    0        +6.2     0         0      2,533
    (release sign-off PASS
    1.4)
014 top      GDS, release   +124.1   0        +4.2     0         0      2,281
    (release sign-off PASS
    1.4)
014 cluster  flat timing,   +55.2    0        +4.2     n/a       n/a    n/a
    (release PASS
    1.4)
014 dpu_tile GDS, release   +43.4    0        +4.3     0         0      2,639
    (1.4,    sign-off PASS
    1 GHz)
014 top      GDS, release   +52.7    0        +4.0     0         0      2,315
    (1.4,    sign-off PASS
    1 GHz)
014 cluster  flat timing,   +14.0    0        +4.0     n/a       n/a    n/a
    (1.4,    PASS, target
    1 GHz)   missed
015 top      GDS, release   +144.1   0        +5.2     3         0      2,295
    (release sign-off PASS
    1.4.1)
015 cluster  flat timing,   +55.2    0        +5.2     n/a       n/a    n/a
    (release PASS
    1.4.1)
015 top      GDS, release   +59.2    0        +5.1     1         0      2,270
    (1.4.1,  sign-off PASS
    1 GHz)
015 cluster  flat timing,   +22.6    0        +5.0     n/a       n/a    n/a
    (1.4.1,  PASS, target
    1 GHz)   missed
=== ======== ============== ======== ======== ======== ========= ====== ==========

The records are ``NNN-name.rst`` in this folder, and ``signoff.csv`` holds the
figures of the last recorded sign-off of each level.
