Runs
====

Each row is one run of the flow or of sign-off that decided something. Setup is at the slow corner and hold at the fast corner, in func. Cells leave out taps, end caps and fill, and the area counts cells and the 20 memories. Overflow is the number of global-routing gcell edges over the derated capacity, and DRC the router's violations after detailed routing.

=========  =======  =============  ==================  ========  =====  ========  ========  =====  =======  ============  ==============================
Record     Commit   Lanes          Stage reached       WNS (ps)  TNS    Hold      Overflow  DRC    Cells    Area (um2)    Outcome
=========  =======  =============  ==================  ========  =====  ========  ========  =====  =======  ============  ==============================
01         34c42c8  8              synthesis           -9 est.   --     --        --        --     83,240   29,389        size over plan, lanes to 4
02         31e26b3  8              detailed route      +27.1     0      +7.9      14        0      99,504   --            shift hold fails in sign-off
02         8c6ea72  8              sign-off timing     --        --     +7.9      --        --     --       --            shift crossings fixed
03         b28d7e6  4              detailed route      +42.1     0      +5.3      9         0      74,314   29,087        timing signed off
03         b28d7e6  4              sign-off timing     +51.4     0      +6.6      --        --     --       --            slack, electrical, clocks pass
04         1c475e1  4              sign-off timing     +53.9     0      +8.1      --        0      73,652   29,043        fitted R and C kept
04         4acc4fc  4              detailed route      +78.1     0      +8.3      11        0      72,909   28,985        margin schedule kept
04         4acc4fc  4              sign-off timing     +84.8     0      +7.9      --        --     --       --            slack, electrical pass
05         ce65d3b  4              whole sign-off      +51.4     0      +6.6      9         0      74,314   29,087        fail: stale record row
05         01f4718  4              whole sign-off      +84.8     0      +7.9      11        0      72,909   28,985        open: mutants 22 of 30
05         3be263a  4              whole sign-off      +84.8     0      +7.9      11        0      72,909   28,985        SIGNOFF PASS
05         b627a10  4              whole sign-off      +58.0     0      +7.6      15        0      77,608   29,133        fail: one slew
05         9c994b5  4              whole sign-off      +58.0     0      +7.6      15        0      77,608   29,133        SIGNOFF PASS
06         --       4              global route        +31.8     0      +10.0     12        --     --       --            copy 0 north, east bus stays
06         --       4              global route        +40.4     0      +10.0     15        --     --       --            copy 1 north, south relieved
06         --       4              sign-off timing     +43.6     0      +4.7      7         0      77,931   29,162        placer aim 0.9, 1 edge left
06         --       4              global route        +52.0     0      +9.9      15        --     --       --            aim alone, no gain
07         39d4900  4              sign-off timing     +41.2     0      +9.5      22        0      --       --            two-pass synthesis, kept
07         f1dc732  4              sign-off timing     +64.7     0      +5.6      24        0      --       --            slew and load limits, kept
07         --       4              sign-off timing     +53.7     0      +6.9      --        0      --       --            register copies, not kept
07         --       4              sign-off timing     +51.4     0      +8.6      29        0      --       --            wire-length limit, not kept
07         937ae9c  4              whole sign-off      +49.2     0      +9.2      55        0      78,418   29,040        SIGNOFF PASS, 3 pending
08         0e8d139  4              release run         +49.2     0      +9.2      55        0      78,418   29,040        SIGNOFF PASS, release bars
08         14ce2bd  4              whole sign-off      +49.2     0      +9.2      55        0      78,418   29,040        same layout, margin table wrong
08         f7a97ef  4              release run         +49.2     0      +9.2      55        0      78,418   29,040        SIGNOFF PASS, release 1.0
09         18ae345  4              release run         +49.2     0      +9.2      55        0      78,418   29,040        SIGNOFF PASS, release 1.0.1
10         55e5305  4              sign-off timing     +45.6     0      +4.3      80        0      87,938   29,495        fanout 8: error 9.0%
10         03f47d3  4              sign-off timing     +14.5     0      +8.9      77        0      87,434   29,520        path R, margins: kept
11         e9dad55  4              whole sign-off      +14.5     0      +8.9      77        0      87,434   29,520        SIGNOFF PASS, 2 pending
11         87f1140  4              release run         +14.5     0      +8.9      77        0      87,434   29,520        SIGNOFF PASS, release 1.1
12         c8b868e  4              sign-off timing     +14.5     0      +7.0      --        0      87,661   --            ECO trial, parent loaded
12         a7d45c2  4              whole sign-off      +14.5     0      +8.9      77        0      87,676   29,549        ECO: SIGNOFF PASS
14         --       4              detailed route      +7.1      0      +3.1      --        --     86,832   --            hold margin 4 ps: kept
14         --       4              detailed route      +10.6     0      +5.0      --        --     85,329   --            chains by leaf: kept
14         7b7c928  4              detailed route      +6.1      0      +3.2      --        --     88,686   --            memory gates late: fixed
14         aeacdc8  4              whole sign-off      +14.8     0      +4.8      59        0      84,861   --            fail: pins moved, mutants
15         0d04bf4  4              whole sign-off      +17.9     0      +3.1      55        0      84,644   29,379        SIGNOFF OPEN, mutants
16         --       4              sign-off timing     +15.5     0      +7.3      67        0      84,715   --            hold margin 10: error 7.8%
16         --       4              sign-off timing     +20.7     0      +6.2      57        0      87,629   --            no re-order: error 8.2%
16         --       4              sign-off timing     +10.1     0      +6.7      85        0      84,129   --            no spares: error 7.7%
16         --       4              sign-off timing     +11.2     0      +6.1      58        0      84,244   --            1.2 RTL: error 8.8%
16         --       4              sign-off timing     +15.6     0      +7.1      44        0      83,998   --            R and C refit: error 8.3%
16         --       4              sign-off timing     +18.0     0      +6.9      60        0      88,088   --            margin 10, no re-order: 6.8%
16         e5e63ca  4              whole sign-off      +13.4     0      +9.7      46        0      84,084   29,338        placement stage +42.4 ps
16         50dd635  4              whole sign-off      +15.5     0      +7.3      67        0      84,715   29,379        SIGNOFF OPEN, mutants
16         50dd635  4              release run         +15.5     0      +7.3      67        0      84,715   29,379        SIGNOFF FAIL, mutants alone
17         --       4              detailed route      --        --     --        --        0      84,715   --            change routed: 17 nets, M2-M4
17         17f7182  4              sign-off timing     +15.5     0      +7.3      --        0      84,715   29,379        change: 0 cells moved, 17 nets
17         17f7182  4              whole sign-off      +15.5     0      +7.3      --        0      84,715   29,379        fail: 14 bench runs, mutants
17         7d42071  4              release run         +15.5     0      +7.3      --        0      84,715   29,379        SIGNOFF FAIL, mutants alone
18         7d42071  4              equivalence         --        --     --        --        --     --       --            proved equal, spare paired
13         4e070b2  4              release run         +14.5     0      +8.9      77        0      87,676   29,549        stopped: ECO synthesis not built
13         314b2f3  4              release run         +14.5     0      +8.9      77        0      87,676   29,549        SIGNOFF PASS both, release 1.2
19         --       4              sign-off timing     -54.3     -6841  +7.3      --        --     84,715   --            1.3 re-timed at 800 ps
19         --       4              sign-off timing     +10.0     0      +6.4      78        0      84,458   --            A: 1.3's flow at 800 ps
19         46cd363  4              sign-off timing     +22.3     0      +2.6      54        0      84,202   --            B: synthesis LVT and SLVT
19         46cd363  4              sign-off timing     +13.6     0      +7.7      68        0      83,910   --            C: placement margin 55 ps
19         46cd363  4              sign-off timing     +13.3     0      +4.5      59        0      83,854   --            D: both margins 65 ps, kept
19         55acd54  4              whole sign-off      +13.3     0      +4.5      59        0      83,854   29,325        SIGNOFF OPEN, mutants
19         d1b171e  4              release run         +13.3     0      +4.5      59        0      83,854   29,325        SIGNOFF FAIL, mutants alone
20         a87edf0  4              RTL simulation      --        --     --        --        --     --       --            bound fails: 9 to 11 cycles
20         --       4              detailed route      +1.4      0      +4.1      --        0      91,922   --            queue of 16: size, not kept
20         --       4              detailed route      +0.4      0      +4.4      88        0      89,314   --            queue of 12: size, not kept
20         15ef708  4              whole sign-off      +24.6     0      +3.1      125       0      87,818   29,806        PASS, equivalence no answer
20         87ed985  4              whole sign-off      +15.5     0      +9.4      29        0      87,316   29,681        SIGNOFF PASS
20         bb31a94  4              release run         +15.5     0      +9.4      29        0      87,316   29,681        SIGNOFF PASS, release 2.1
21         657d2b2  8              RTL simulation      --        --     --        --        --     --       --            lane rate fails: 2.51 a cycle
21         41b6677  8              synthesis           -183 est  --     --        --        --     124,780  --            6.64 a cycle, clock missed
21         04dd37b  8              synthesis           +65 est.  --     --        --        --     131,003  --            bound in two stages
21         04dd37b  4              whole sign-off      +15.5     0      +9.4      29        0      87,316   29,681        SIGNOFF PASS, layout of 2.1
21         60109d0  8              synthesis           +47 est.  --     --        --        --     123,757  --            review mended, kept
21         60109d0  4              whole sign-off      +15.5     0      +9.4      29        0      87,316   29,681        SIGNOFF PASS, layout of 2.1
21         2013842  4              release run         +15.5     0      +9.4      29        0      87,316   29,681        SIGNOFF PASS, release 2.2
=========  =======  =============  ==================  ========  =====  ========  ========  =====  =======  ============  ==============================

The figures of ``runs/signoff.csv`` are written by ``make signoff`` (``signoff run --record``) and come from the last whole run. The synthesis figure of record 01 is the synthesis tool's own estimate of the layout. The eight-lane layout's cell area was not recorded. The WNS and hold of the detailed-route rows of record 14 are the flow's own estimates of the routed layout. The trial rows of record 16 come from sign-off's parasitics and slack checks alone on each trial's layout, with the wire-delay error of ``make rc-correlation`` on them. The detailed-route rows of record 20 are the flow's own estimates of the routed layout, and their cells those of ``make check-size``. The eight-lane rows of record 21 are first syntheses of the eight-lane build (``make synth-lanes8``), with synthesis's own estimate of the layout, and its RTL simulation row is ``make check-lane-rate``.

Records
-------

.. toctree::

   01-trial-synthesis
   02-first-layout
   03-four-lane-layout
   04-rc-calibration
   05-whole-signoff
   06-channel-overflow
   07-closure
   08-release
   09-release-1.0.1
   10-correlation-closure
   11-release-1.1
   12-functional-eco
   13-release-1.2
   14-power-area-recovery
   15-layout-1.3
   16-wire-delay-trials
   17-metal-only-change
   18-release-1.4-equivalence
   19-speed-grade
   20-read-latency
   21-eight-lane-rate
