==========
Run table
==========

Every layout run that decided something, in order. Setup is the worst slack
at the slow corner (1.08 V, 125 C, 5% OCV, 210 ps uncertainty) in ``func``,
hold the worst at the fast corner. Figures before routing use the placement's
wire estimate; figures marked sign-off come from the sign-off command's own
extraction. Match loop is the worst setup slack of paths into, out of and
around the match stage's winner list (``u_match.list_*``). The run folders
were under the build cache and are not kept; the records below hold the
report lines.

====  =====  =====================  ==============  ==============  ==========  =================  ==========  ========  ===============  ============  ===============  ===============
Run   Depth  Stage reached          Setup WNS (ns)  Setup TNS (ns)  Hold (ns)   Overflow (tracks)  Router DRC  Util (%)  Cell area (um2)  Placed cells  Match loop (ns)  Record
====  =====  =====================  ==============  ==============  ==========  =================  ==========  ========  ===============  ============  ===============  ===============
P1    8      detailed placement     -0.58           -5.9            \-          0.5% est.          \-          61.3      \-               57,946        \-               placement
L1    8      detailed placement     -1.82           -305            \-          \-                 \-          \-        \-               \-            \-               placement
L3    8      detailed placement     +0.51           0               \-          \-                 \-          \-        \-               \-            \-               placement
L3-8  8      global route           \-              \-              \-          3,500-5,500        \-          \-        \-               \-            \-               routing
L9    8      detailed route         \-              \-              \-          6                  118 shorts  \-        \-               \-            \-               routing
L10   8      GDS                    \-              \-              \-          \-                 0           \-        \-               \-            \-               routing
L11   6      GDS, partial sign-off  \-              \-              \-          \-                 0           \-        \-               \-            \-               signoff-l11-l13
L13   6      GDS, partial sign-off  +0.353 (s)      0               -0.012 (s)  1                  0           59.5      890,126          54,806        +0.834 (p)       signoff-l11-l13
S1    6      GDS, whole sign-off    +0.424 (s)      0               +0.038 (s)  \-                 0           59.5      888,218          54,732        +0.535           signoff-s1
L14   6      GDS                    +0.59 (f)       \-              \-          \-                 0           \-        \-               \-            \-               signoff-s2
L15   6      GDS                    \-              \-              \-          \-                 0           \-        \-               \-            \-               signoff-s2
S2    6      GDS, whole sign-off    \-              \-              -0.038 (s)  \-                 \-          \-        \-               \-            \-               signoff-s2
L16   6      GDS, partial sign-off  +0.711 (s)      0               +0.057 (s)  \-                 0           \-        \-               \-            \-               signoff-s2
L17   6      GDS, partial sign-off  +0.701 (s)      0               +0.065 (s)  \-                 0           62.1      910,081          55,675        \-               signoff-s2
S3    6      GDS, whole sign-off    +0.701 (s)      0               +0.065 (s)  \-                 0           62.1      910,081          55,675        +0.888 (s)       signoff-s3-s4
S4    6      GDS, whole sign-off    +0.701 (s)      0               +0.065 (s)  \-                 0           62.1      910,081          55,675        +0.888 (s)       signoff-s3-s4
D1    6      GDS, DRC and LVS       \-              \-              \-          \-                 0           62.1      910,081          55,675        \-               signoff-s5
S5    6      GDS, whole sign-off    +0.701 (s)      0               +0.065 (s)  \-                 0           62.1      910,081          55,675        +0.888 (s)       signoff-s5
S6    6      GDS, whole sign-off    +0.701 (s)      0               +0.065 (s)  \-                 0           62.1      910,081          55,675        +0.888 (s)       signoff-s6
G1    6      GDS, partial sign-off  +0.765 (s)      0               +0.015 (s)  \-                 0           \-        \-               54,899        \-               signoff-s7-s9
G2    6      GDS, partial sign-off  +0.469 (s)      0               +0.073 (s)  \-                 0           60.9      878,469          51,624        \-               signoff-s7-s9
S7    6      GDS, whole sign-off    +0.469 (s)      0               +0.073 (s)  \-                 4 (deck)    60.9      878,469          51,624        +0.577 (s)       signoff-s7-s9
S8    6      GDS, whole sign-off    +0.386 (s)      0               +0.032 (s)  \-                 0           60.9      879,340          51,676        +0.459 (s)       signoff-s7-s9
S9    6      GDS, whole sign-off    +0.386 (s)      0               +0.032 (s)  \-                 0           60.9      879,340          51,676        +0.459 (s)       signoff-s7-s9
R1    6      GDS, metal-fix trial   \-              \-              \-          \-                 0           \-        \-               \-            \-               signoff-s10
R2    6      GDS, partial sign-off  +0.370 (s)      0               +0.083 (s)  \-                 0           61.8      902,194          52,115        \-               signoff-s10
S10   6      GDS, whole sign-off    +0.370 (s)      0               +0.083 (s)  \-                 0           61.8      902,194          52,115        +0.429 (s)       signoff-s10
M1    6      metal fix, sign-off    \-              \-              \-          \-                 0           61.8      \-               52,115        \-               signoff-s10
M2    6      metal fix, sign-off    +0.370 (s)      0               +0.083 (s)  \-                 0           61.8      \-               52,115        \-               signoff-s10
T0    6      S10 timed at 6.5 ns    -0.130 (s)      -3.757          +0.083 (s)  \-                 0           61.8      902,194          52,115        -0.071 (s)       signoff-s11
L18   6      GDS, partial sign-off  +0.267 (s)      0               +0.078 (s)  \-                 0           \-        \-               \-            \-               signoff-s11
L19   6      ECO stage, stopped     -0.392 (e)      \-              \-          \-                 \-          \-        \-               \-            \-               signoff-s11
L20   6      ECO stage, failed      -0.273 (e)      \-              +0.078 (e)  \-                 0           \-        \-               \-            \-               signoff-s11
L21   6      GDS, partial sign-off  +0.240 (s)      0               +0.077 (s)  \-                 0           62.3      916,098          53,606        +0.459 (s)       signoff-s11
T1    6      GDS, trial sign-off    +0.240 (s)      0               +0.077 (s)  \-                 0           62.3      916,098          53,606        +0.459 (s)       signoff-s11
L22   6      GDS, partial sign-off  +0.242 (s)      0               +0.077 (s)  \-                 0           \-        916,321          53,635        \-               signoff-s11
S11   6      GDS, whole sign-off    +0.242 (s)      0               +0.077 (s)  \-                 0           62.3      916,321          53,635        +0.458 (s)       signoff-s11
M3    6      metal fix, sign-off    +0.242 (s)      0               +0.077 (s)  \-                 0           62.3      \-               53,635        \-               signoff-s11
W1    6      metal fix, timing      -1.109 (s)      -3.940          +0.066 (s)  \-                 0           62.3      916,321          53,635        \-               metal-fix-f2
W2    6      metal fix, timing      -1.050 (s)      -3.868          +0.004 (s)  \-                 0           62.3      916,321          53,635        \-               metal-fix-f2
W3    6      metal fix, timing      -0.242 (s)      -0.437          +0.077 (s)  \-                 0           62.3      916,321          53,635        \-               metal-fix-f2
W4    6      metal fix, timing      +0.242 (s)      0               +0.077 (s)  \-                 0           62.3      916,321          53,635        \-               metal-fix-f2
W7    6      metal fix, timing      +0.242 (s)      0               +0.077 (s)  \-                 0           62.3      916,321          53,635        \-               metal-fix-f2
F2    6      metal fix, sign-off    +0.242 (s)      0               +0.077 (s)  \-                 0           62.3      916,321          53,635        +0.454 (s)       metal-fix-f2
M4    6      metal fix, sign-off    +0.242 (s)      0               +0.077 (s)  \-                 0           62.3      916,321          53,635        \-               metal-fix-f2
S12   6      release 1.4, sign-off  +0.242 (s)      0               +0.077 (s)  \-                 0           62.3      916,321          53,635        +0.454 (s)       signoff-s12
M5    6      metal fix, sign-off    +0.242 (s)      0               +0.077 (s)  \-                 0           62.3      916,321          53,635        \-               signoff-s12
BP1   6      B stacked, placement   +0.040 (p)      0               \-          0 (grt)            \-          \-        \-               \-            +0.350 (p)       derivative-b
BP2   6      B rows, global place   \-              \-              \-          \-                 \-          \-        \-               \-            \-               derivative-b
BP3   6      B rows, placement      +0.131 (p)      0               \-          1,114 (grt)        \-          \-        \-               \-            +0.206 (p)       derivative-b
BL1   6      B, GDS                 +0.310 (f)      0               +0.090 (f)  \-                 0           \-        \-               53,918        \-               derivative-b
BS1   6      B, whole sign-off      +0.310 (s)      0               +0.090 (s)  \-                 0           62.0      909,604          53,911        +0.497 (s)       derivative-b
BM2   6      B rev. 2, sign-off     +0.310 (s)      0               +0.090 (s)  \-                 0           62.0      909,604          53,911        \-               derivative-b
S13   6      release 1.5, failed    +0.242 (s)      0               +0.077 (s)  \-                 0           62.3      916,321          53,635        +0.454 (s)       signoff-s13
S14   6      release 1.5, sign-off  +0.242 (s)      0               +0.077 (s)  \-                 0           62.3      916,321          53,635        +0.454 (s)       signoff-s14
BL2   6      B spare trial, GDS     +0.282 (f)      \-              +0.082 (f)  \-                 0           \-        \-               54,035        \-               derivative-b
M6    6      rev. 2, base and B     +0.242 (s)      0               +0.077 (s)  \-                 0           62.3      916,321          53,635        \-               signoff-s14
L23   6      ECO stage, refused     +0.182 (e)      \-              \-          \-                 0           \-        \-               \-            \-               release-1.6
L24   6      GDS, partial sign-off  +0.053 (s)      0               +0.081 (s)  \-                 0           \-        \-               \-            +0.439 (s)       release-1.6
L25   6      ECO stage, refused     -0.090 (e)      \-              +0.080 (e)  \-                 0           \-        \-               \-            \-               release-1.6
L26   6      GDS, partial sign-off  +0.244 (s)      0               +0.047 (s)  \-                 0           \-        \-               59,301 (e)    \-               release-1.6
BL3   6      B, GDS, routed input   +0.245 (e)      \-              +0.089 (e)  \-                 0           \-        \-               60,671 (e)    \-               release-1.6
L27   6      GDS                    +0.223 (e)      \-              +0.070 (e)  \-                 0           \-        \-               62,406 (e)    \-               release-1.6
BL4   6      B, GDS                 +0.182 (e)      \-              +0.068 (e)  \-                 0           \-        \-               61,417 (e)    \-               release-1.6
S15   6      release 1.6, sign-off  +0.223 (s)      0               +0.069 (s)  \-                 0           65.7      1,002,915        60,947        +0.502 (s)       signoff-s15
S15B  6      release 1.6, B         +0.181 (s)      0               +0.068 (s)  \-                 0           65.4      994,957          59,892        +0.490 (s)       signoff-s15
M7    6      mutants, 3f28f21       \-              \-              \-          \-                 \-          \-        \-               \-            \-               signoff-s15
S16   6      release 1.6, check     +0.223 (s)      0               +0.069 (s)  \-                 0           65.7      1,002,915        60,947        +0.502 (s)       signoff-s15
L29   6      stopped, placement     \-              \-              \-          \-                 \-          \-        \-               \-            \-               release-1.7
BL5   6      B, stopped, placement  \-              \-              \-          \-                 \-          \-        \-               \-            \-               release-1.7
L30   6      GDS, partial sign-off  +0.285 (s)      \-              +0.075 (s)  \-                 0           \-        \-               61,245 (e)    \-               release-1.7
BL6   6      B, GDS, routed input   +0.234 (s)      \-              +0.067 (s)  \-                 0           \-        \-               63,383 (e)    \-               release-1.7
S17   6      release 1.7, sign-off  +0.285 (s)      0               +0.075 (s)  \-                 0           65.4      993,843          59,753        +0.336 (s)       signoff-s17
S17B  6      release 1.7, B         +0.234 (s)      0               +0.067 (s)  \-                 0           66.2      1,014,397        61,858        +0.600 (s)       signoff-s17
S18   6      release 1.7, check     +0.285 (s)      0               +0.075 (s)  \-                 0           65.4      993,843          59,753        +0.336 (s)       signoff-s17
L31   6      GDS, partial sign-off  +0.159 (s)      \-              +0.069 (s)  \-                 0           \-        \-               62,808 (e)    \-               release-1.8
BL7   6      B, GDS                 +0.133 (s)      \-              +0.086 (s)  \-                 0           \-        \-               60,439 (e)    \-               release-1.8
L32   6      GDS, partial sign-off  +0.275 (s)      \-              +0.059 (s)  \-                 0           \-        \-               63,297 (e)    \-               release-1.8
BL8   6      B, GDS                 +0.192 (s)      \-              +0.072 (s)  \-                 0           \-        \-               60,632 (e)    \-               release-1.8
L33   6      stopped, ECO stage     \-              \-              \-          \-                 \-          \-        \-               \-            \-               release-1.8
BL9   6      B, stopped, final      \-              \-              \-          \-                 \-          \-        \-               \-            \-               release-1.8
L34   6      GDS, partial sign-off  +0.184 (s)      \-              +0.071 (s)  \-                 0           \-        \-               61,080 (e)    \-               release-1.8
BL10  6      B, GDS                 +0.269 (s)      \-              +0.080 (s)  \-                 0           \-        \-               62,061 (e)    \-               release-1.8
S19   6      release 1.8, sign-off  +0.184 (s)      0               +0.071 (s)  \-                 0           65.2      989,545          59,577        +0.560 (s)       signoff-s19
S19B  6      release 1.8, B         +0.269 (s)      0               +0.080 (s)  \-                 0           65.7      1,002,920        60,536        +0.463 (s)       signoff-s19
S20   6      release 1.8, check     +0.184 (s)      0               +0.071 (s)  \-                 0           65.2      989,545          59,577        +0.560 (s)       signoff-s19
====  =====  =====================  ==============  ==============  ==========  =================  ==========  ========  ===============  ============  ===============  ===============

(s) sign-off extraction; (p) at placement; (f) the flow's own final report;
(e) the ECO stage's own extraction. From T0 on, setup and the match loop are
at 6.5 ns (``sitges_trp_154``), the grade that binds, and cell area counts
the spares in. W1 to W7 are trials of revision 1, the metal fix on spares,
timed by the sign-off command alone (W5 and W6, equal to W4 in every column,
are in the record); F2 signs revision 1 off and M4 is the revision 2 dry run
on it, both from run S11's copied build. S12 is the release run of 1.4
(``make signoff`` from a clean checkout: base under both grades, then
revision 1 under both), with figures and view checksums equal to S11's and
F2's; M5 is the revision 2 dry run after it.

BP1 to BP3 lay derivative B's netlist out through placement in the stacked
arrangement and in the released rows turned for entry from the south (BP2
with an ingress strip, stopped at the spare guard; BP3 without); their
setup is the worst over the classes but the match loop, and the overflow
that of a global route of the placed layout (``(grt)``). BL1 is B's layout
to GDS in the stacked arrangement, BS1 its sign-off under both of B's
configurations in a working copy; setup is that of 6.5 ns. BM2 is the
revision 2 dry run on B. All six are in runs/derivative-b.rst. S13 is the
first release run of 1.5 (base and revision 1 passed, B's sign-off failed
on its bench's case folder); its row gives the base's figures. S14 is the
release run of 1.5 (``make signoff`` from a clean checkout: base, revision 1
and B, each under both grades, all six passed) and M6 the revision 2 dry
runs after it, on revision 1 and on B; their rows give revision 1's
figures at 6.5 ns (the base's are the same but for its match loop, +0.458
ns; B's equal BS1's and BM2's). BL2 is a trial of B's
layout with the spare lattice aimed at 128 um, made in a second working
copy and not signed off (runs/derivative-b.rst).
L23 to L27 lay out the base from successive states of revision 2's RTL, and
BL3 and BL4 derivative B, in the working folder (runs/release-1.6.rst);
their cell counts marked (e) are the ECO stage's own count of the cells
other than fill, spares and ties included. L24 and L26 were timed by the
sign-off's slack check (L26 also by its power check, 111.69 mW at 6.5 ns on
the 13,200-line workload).
S15 is the release run of 1.6 (``make signoff`` from a clean checkout, the
base and B each under both grades, all four passed; four own checks failed,
two of them listed and two mended after it), with the base's figures at
6.5 ns in its row and B's in S15B; M7 is the mutant draw with the cases
added after it; S16 is ``make signoff`` from a clean checkout of 6c9d280
without ``--record``, which repeated every recorded figure and both view
lists of S15.
L29 and BL5 are the first layouts of revision 3 in the working folder,
stopped at global placement by the reset tree's search, and L30 and BL6
the same after its mend, timed by the sign-off's slack check
(runs/release-1.7.rst). S17 is the release run of 1.7 (``make signoff``
with ``--record`` from a clean checkout of 78e5aa3, all four
configurations passed, two own checks failed and are listed), with the
base's figures at 6.5 ns in its row and B's in S17B; S18 is ``make
signoff`` from a clean checkout of 549f358 without ``--record``, which
repeated every recorded figure and both view lists of S17.
L31 to L34 and BL7 to BL10 lay out revision 3 again in the working folder
with the tree settings, the tree arrival step and the held spares of
release 1.8, in the order of runs/release-1.8.rst, each timed by the
sign-off's slack, electrical and clocks checks at 6.5 ns but L33 and BL9,
which did not end; cells marked (e) are the ECO stage's count of the
layout it kept (the routed input in L31 and L32). S19 is the release run
of 1.8 (``make signoff`` with ``--record`` from a clean checkout of
5e8c97d, all four configurations and every own check passed), with the
base's figures at 6.5 ns in its row and B's in S19B; S20 is ``make
signoff`` from a clean checkout of a475ac8 without ``--record``, which
repeated every recorded figure and both view lists of S19.
S1's match loop figure is from the final layout (the project's own script,
placement wire estimate); from S3 on, that script reads the sign-off
extraction of the slow corner. L13's match loop figure is at placement
(winner list to itself +0.835 ns, from the list +0.834 ns); after the clock
tree the project's own measure read +0.213 ns on a depth-8 trial database.
L17 is the layout of S3 and S4, built again by each from a clean checkout;
both gave the same figures.

D1 is S4's routed database filled again with decap cells, checked by the
sign-off command's DRC and LVS alone; S5 is the whole sign-off with decap in
the fill. S6 is the release run of 1.0, on the release commit, with the
views read back inside ``make signoff``.

G1 is the first layout of the gated RTL (commit 3117618), with the
sign-off's slack, clocks and power checks alone (41.24 mW); G2 adds the
reset and scan enable trees, shared ties, the gates moved among their
registers and the ECO stage (40.84 mW), with slack, electrical, clocks,
power and equivalence. S7 to S9 are the release runs of 1.1: S7 failed the
DRC deck on four Metal2 notches at the turned calendar's shared ties, S8
passed the sign-off but its clock tree report stopped on an antenna diode,
and S9, on commit 00ac6a3, is the release run.

R1 and R2 are trial builds of release 1.2 in a working folder: R1 with
the metal revision and no spares, on which the metal-only ECO first passed
the frozen check; R2 with spares, whose partial sign-off (22 checks) found
the tie names that stopped the netlist reader. S10 is the release run of
1.2 on commit 3370000. M1 and M2 are ``make eco-dry-run`` on S10's release
database: M1 failed electrical (a net at 9 loads) and was stopped, M2 on
commit 1638e10 is the dry run of record. From R2 on, placed cells are
logic cells with the spares apart.

runs/signoff.csv holds the main figures of S5 for the sign-off's record
check. It was written by the sign-off command itself during S5 (``make
signoff`` with ``SIGNOFF_ARGS=--record``, which passes ``--record`` to the
whole run), so it lists every figure of the record. S6, also run with
``--record``, wrote the same file. From S9 on it holds S9's figures, written
by that run; S10 renewed it, and M2 added the metal fix's own rows.

T0 is release 1.2's layout (S10, rebuilt from a clean checkout of 0efebd5)
timed at 6.5 ns by the sign-off's timing checks. L18 to L22 close the
153.8 MHz grade in a working folder: L18 lays out release 1.2's netlist at
6.5 ns (slack met, one clock net over its fanout limit), L19 synthesizes for
6.5 ns as well and was stopped at the ECO stage, L20 splits the clock port
net and lowers the ECO stage's setup floor and failed at that stage, L21
keeps the split with the floor as before, and L22 adds the ECO stage's
timing by mode. T1 is ``make signoff`` on L21 in the working folder: it
passed every check of ``sitges_trp`` but the record (no ``--record``),
and its ``sitges_trp_154`` run was stopped when the power check asked for
the workload at 6.5 ns; the fix was checked on L22 (``--only power,ir``,
44.26 mW). S11 is the release run of 1.3, M3 its metal-only dry run.
S11 and M3, run with ``--record``, renewed runs/signoff.csv with the rows of
both grades.
