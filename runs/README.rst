==========
Run table
==========

Every run that decided something has a record in this folder. The following
table gives the stage each reached and its figures. Timing is at SS (0.63 V,
100 C) with 5% derates and 35 ps setup uncertainty. Runs that stop at
placement use ideal clocks, so their hold is not yet meaningful. From the
clock tree on, clocks are propagated and hold is at FF. The DRC count needs
detailed routing and is given as a dash before it, as is overflow before
global routing.

===  ===============  ==============  ========  =========  =====  ========  ======  ===========
Run  Level            Stage reached   WNS (ps)  TNS (ps)   Hold   Overflow  DRC     Area (um2)
===  ===============  ==============  ========  =========  =====  ========  ======  ===========
01   sch_input_group  placement       -33.0     -322.8     -2.9   \-        \-      5,916
02   guadalope_sch    placement       -17.0     -7,128     +10.4  \-        \-      3,416 (top)
03   sch_input_group  placement       +72.8     0.0        -4.5   \-        \-      6,038
04   guadalope_sch    placement       -8.3      -160.6     +21.0  \-        \-      2,928 (top)
05   sch_input_group  placement       +103.4    0.0        -6.6   \-        \-      5,873
05   guadalope_sch    placement       -4.8      -40.8      +14.7  \-        \-      2,928 (top)
06   sch_input_group  global route    +2.4      0.0        +6.0   0         \-      6,287
07   sch_input_group  GDS             +3.1      0.0        +1.7   0         0       6,287
08   guadalope_sch    global route    -3.1      -5.5       +3.8   stopped   \-      \-
09   guadalope_sch    global route    -57.6     -3,345.5   +6.0   0         \-      \-
10   sch_input_group  sign-off        +3.1      0.0        +1.7   0         0       6,227
11   guadalope_sch    sign-off        -10.0     -29.3      +0.8   0         0       4,136 (top)
12   sch_input_group  clock ECO       -3.2      -9.0       -4.8   0         0       \-
13   sch_input_group  global route    +10.2     0.0        +6.0   0         \-      6,242
13   guadalope_sch    clock tree      0.0       0.0        +6.1   \-        \-      4,136 (top)
13   guadalope_sch    global route    \-        \-         \-     stopped   \-      \-
13b  guadalope_sch    clock tree      -30.7     -3,922.9   +5.9   \-        \-      4,156 (top)
13b  guadalope_sch    global route    \-        \-         \-     stopped   \-      \-
14   sch_input_group  global route    +7.4      0.0        +6.0   0         \-      6,157
14a  guadalope_sch    placement       -1,734.7  -785,653   \-     \-        \-      \-
14   guadalope_sch    clock tree      -0.5      -1.4       -11.4  \-        \-      3,961 (top)
14   guadalope_sch    global route    \-        \-         \-     stopped   \-      \-
14c  guadalope_sch    placement       -210.8    -20,039.8  \-     stopped   \-      \-
14g  sch_input_group  global route    +26.8     \-         +6.0   833       \-      6,069
14s  sch_input_group  global route    \-        \-         \-     0         \-      6,157
14t  sch_input_group  global route    +31.3     0.0        +6.0   0         \-      6,168
15   sch_input_group  global route    +31.3     0.0        +6.0   0         \-      6,168
15   guadalope_sch    clock tree      -0.0      -0.0       +6.0   \-        \-      \-
15   guadalope_sch    global route    \-        \-         \-     stopped   \-      \-
15a  sch_input_group  global route    +2.9      0.0        +6.0   0         \-      6,174
15a  guadalope_sch    placement       -120.7    -8,796.8   \-     \-        \-      \-
15b  guadalope_sch    clock tree      -0.9      -2.3       +5.9   \-        \-      \-
15b  guadalope_sch    global route    \-        \-         \-     stopped   \-      \-
15c  sch_input_group  global route    +6.0      0.0        +6.0   0         \-      6,194
15c  sch_input_group  detailed route  \-        \-         \-     \-        12,263  \-
15c  guadalope_sch    clock tree      -1.1      -3.2       -9.2   \-        \-      3,964 (top)
15c  guadalope_sch    global route    \-        \-         \-     131       \-      \-
15d  guadalope_sch    global route    \-        \-         \-     115       \-      \-
15e  guadalope_sch    global route    \-        \-         \-     41        \-      \-
15f  guadalope_sch    placement       -43.6     -855.6     \-     \-        \-      \-
15f  guadalope_sch    clock tree      -0.1      -0.1       -9.1   \-        \-      \-
15f  guadalope_sch    global route    \-        \-         \-     stopped   \-      \-
15g  guadalope_sch    global route    \-        \-         \-     0         \-      \-
15h  guadalope_sch    placement       -73.3     -2,168.2   \-     \-        \-      \-
15h  guadalope_sch    clock tree      -28.0     -850.0     -0.1   \-        \-      \-
16   sch_input_group  sign-off        -0.02     -0.02      -41.4  0         0       6,194
17   sch_input_group  global route    +6.7      0.0        +6.0   0         \-      6,185
18   guadalope_sch    clock tree      -167.7    -18,422.0  \-     \-        \-      \-
19   guadalope_sch    global route    -962.5    -44,115.8  \-     0         \-      \-
20   guadalope_sch    global route    -29.5     -1,566.8   +6.1   0         \-      4,086 (top)
17   sch_input_group  sign-off        -7.26     -7.26      -43.2  0         0       6,135
20   guadalope_sch    sign-off        -16.2     -332.6     -6.7   0         0       4,009 (top)
21   sch_input_group  setup ECO       +7.66     0.0        +2.18  0         0       \-
22   guadalope_sch    global route    -7.0      \-         +5.5   0         \-      \-
22   guadalope_sch    detailed route  -34.95    -152.6     -6.71  0         0       \-
22   guadalope_sch    setup ECO       +6.36     \-         \-     0         0       \-
23   sch_input_group  sign-off        +7.62     0.0        +0.70  0         0       6,190
24   guadalope_sch    sign-off        +6.25     0.0        +11.6  0         0       \-
25   guadalope_sch    sign-off        +6.33     0.0        +11.6  0         0       4,100 (top)
26   sch_input_group  sign-off        +7.62     0.0        +0.70  0         0       6,190
27   guadalope_sch    sign-off        +5.16     0.0        +11.0  0         0       \-
28   guadalope_sch    sign-off        +5.21     0.0        +11.1  0         0       4,093 (top)
29a  sch_input_group  placement       +105.1    0.0        -6.3   \-        \-      5,832
29b  sch_input_group  global route    +5.1      0.0        +6.0   0         \-      5,827
29c  sch_input_group  placement       +66.2     0.0        -9.3   \-        \-      5,831
29d  guadalope_sch    placement       +0.1      0.0        \-     \-        \-      \-
29e  guadalope_sch    placement       +0.8      0.0        \-     \-        \-      \-
30   sch_input_group  detailed route  +5.1      0.0        +6.0   0         0       6,193
31   sch_input_group  detailed route  +5.1      0.0        +6.0   0         0       6,193
32   sch_input_group  ECO rounds      +8.96     0.0        +0.55  0         0       \-
33   sch_input_group  sign-off        +8.81     0.0        -0.91  0         0       4,741
34   sch_input_group  sign-off        +8.89     0.0        +3.47  0         0       4,742
34   guadalope_sch    sign-off        +3.37     0.0        +12.0  0         0       3,659 (top)
35   sch_input_group  sign-off        +8.89     0.0        +3.47  0         0       4,742
36   sch_input_group  sign-off        +14.66    0.0        +1.83  0         0       4,761
36   guadalope_sch    sign-off        -19.57    -108.0     +12.0  0         0       4,185 (top)
37   sch_input_group  sign-off        +13.89    0.0        +2.12  0         0       4,763
38   sch_input_group  sign-off        +13.89    0.0        +2.12  0         0       4,763
38   guadalope_sch    global route    -8.3      -159.8     +6.0   0         \-      \-
38a  guadalope_sch    ECO             -4.15     -33.5      +9.83  \-        0       \-
39   sch_input_group  sign-off        +13.89    0.0        +2.12  0         0       4,763
39   guadalope_sch    sign-off        -25.23    -3,559     +12.0  0         0       4,227 (top)
40   sch_input_group  sign-off        +13.89    0.0        +2.12  0         0       4,763
40   guadalope_sch    sign-off        +2.28     0.0        +12.1  0         0       4,183 (top)
41   guadalope_sch    detailed route  -49.56    -925.7     -7.57  0         0       \-
42   sch_input_group  sign-off        +13.89    0.0        +2.12  0         0       4,763
42   guadalope_sch    sign-off        +2.28     0.0        +12.1  0         0       4,183 (top)
===  ===============  ==============  ========  =========  =====  ========  ======  ===========

Runs 08 and 09 time the top on views of the group's global route (estimates).
Run 11 times the routed top on the routed group's views: setup and hold are
those of its sign-off run, and its area is the top's placed cell area that
the target check reads. Run 12 is an ECO trial on a copy of the
routed group, timed by an extraction of its own.
Run 13 builds both levels on the 39,000 um2 outline. Its group row gives
the global route with the group's own parasitics estimated from the route,
and its area is the group's cells and macros that the target check reads.
Its first top placement reached the clock tree (placement parasitics, the
group's views of its global route) and a global route that did not
converge. Run 13b is the second placement, with the credit meters guided out
of the band, whose global route did not converge either.
Run 14 builds the group on a block of 69.12 um and the top with the credit
meters guided into the band. Its group row gives the global route, the top
rows the clock tree (the top's area at placement) and a global route that did
not converge. Run 14a is a trial with the matcher guided into the band,
stopped in the repair after placement, whose figures are those of the
repair's start. Run 14c places the meters at the band's west end; its
overflow comes from a global route without the tree, stopped after five extra
iterations. Run 14g is the group's flow to global route with its signals on
M2 to M5, with setup and hold after the tree. Run 14s is run 14's group
after the tree with M6 closed in a 20 um stripe along its band edge, routed
globally for its overflow alone. Run 14t is the group built with that
stripe in its flow, to global route.
Run 15 rebuilds run 14t's group from the checkout and takes the top over it
to a global route that did not converge (stopped). Runs 15a to 15c move the
group's request pins to the east end of its band edge: 15a with the meters
15 um further west (the top stopped after placement), 15b with the meters
as in run 14, 15c with the request pins clear of them. Run 15c's group row
under detailed route gives the violations after the router's first pass;
the routing was not finished in the session. The top's overflow of runs 15c
and 15d is that left after the router's 30 rounds, and run 15d is run 15c's
placement with a tree built without double-spaced root nets. Run 15e is run
15d with 60 rounds of rip-up. Run 15f moves the meters' guide 3 um west, and
its global route was stopped after 30 rounds at 369. Run 15g is run 15f's
tree routed globally with a smaller reserve on M4 and M6. It reached no
overflow by detours of 156 nets, and its repair started from -2,291 ps and
was stopped, so it has no timing row. Run 15h places the meters at a fill of 45%. Run 16 is run 15c's group
routed and
judged by ``signoff``. Its hold figure is that of shift mode at FF, and
functional hold passed. Run 17 is the group built again from synthesis with
the changes that follow run 16, to global route. Runs 18 and 19 were
stopped in their repair, whose figures when stopped are given. Run 18
spreads the meters with spacers, and run 19 keeps them compact with more
of M2 for the global route. Run 20 drops the buffers that the placer added
outside the meters' guide (``runs/17-meter-density.rst``). The sign-off
rows of runs 17 and 20 give ``signoff``'s figures, with the group's hold in
shift mode at FF and the top's in functional mode at FF, and their area
is ``signoff``'s cell area with the macros' outlines added.
Runs 21 and 22 (``runs/18-eco-rounds.rst``) are the ECO rounds on the
routed group of run 17 and on the top built again from placement. Their
detailed-route and ECO rows give the round's own extraction at one corner:
setup at SS and hold at FF in functional mode. Run 22's global-route row is
the flow's stage timing. Neither run reached its hold rounds' result, its
final stage or a sign-off, since the build folder was lost with the build
machine while they ran.
Runs 23 to 25 (``runs/19-signoff-runs.rst``) build both levels again from
the checkout with the ECO rounds. Their rows give ``signoff``'s figures: the
group's hold is that of shift mode at FF, the top's that of functional mode
at FF, and the area is the design area of the final report (the group) and
the top's own cell and macro area that the target check reads (run 25).
Their sign-off runs were made again with relative build paths on commit
``3093f9b``, with the same figures, and the hand-off package was made from
them (``runs/20-handoff.rst``).
Runs 26 to 28 (``runs/21-make-signoff.rst``) are ``make signoff``: run 26
the group and run 27 the top of its first invocation from an empty build
folder, and run 28 the top again from its ECO stage with the design round
at SS. Their rows give ``signoff``'s figures as for runs 23 to 25. Run 27
failed the sign-off's slew check on two pins at SS.
Runs 29a to 29e (``runs/23-liberty-drop-grids.rst``) judge the grids at
the macros' Liberty power on placed databases: 29a the group of the flow
before, 29b and 29c denser macro straps (29b also through global routing),
29d the top on 29a's group and 29e the top with its M7 pair on the groups'
middle, on 29b's group. Their area is the placed cell and macro area of the
group. Run 30 is the group of ``make signoff`` on commit ``5f8ad95`` at ten
threads. It routed with no violation, and its row gives the global-route
timing, but its first ECO round stopped in the router on a pin access
failure (``runs/24-make-signoff-liberty.rst``). Run 31 is the same at eight
threads, with the same figures and the same stop.
Run 32 (``runs/25-eco-access-point.rst``) applies the group's three ECO
rounds by hand to run 31's database with the route session's new repeat on
a pin without an access point. Its figures are the rounds' own extraction
(hold is the shift mode's) and not ``signoff``'s.
Runs 33 to 35 (``runs/26-signoff-liberty-grids.rst``) are ``make
signoff`` on the current grids, with ``signoff``'s figures as for runs 23 to
25: run 33 from an empty folder (group failed shift hold by 0.91 ps), run
34 the same folder again from the group's ECO stage at seven threads (group
SIGNOFF PASS; top failed the clock slew at one pin), and run 35 from an
empty folder at eight threads (group SIGNOFF PASS, stopped in the top's
build).
Runs 36 and 37 (``runs/27-maximal-match-reset-port.rst``) lay out the
current RTL: run 36 both levels (group from an empty folder, failing one
slew net; top failing setup at SS), run 37 the group again from run 36's
route through the ECO stage with design rounds (SIGNOFF PASS). The top's
row is its sign-off on run 37's group views, and its area is the cell area
that sign-off reports.
Run 38 (``runs/28-slot-enable-copies.rst``) lays out both levels on the
matcher's per-port slot enables: the group from an empty folder (its row
is its sign-off), the top through
detailed routing on the group's global-route views (its row is the flow's
timing at global routing). Run 38a takes that routed top through the ECO
rounds on the same views in a folder of its own; its row is the setup
round's own timing and an estimate.
Run 39 (``runs/29-held-request-credit-select.rst``) lays out the top on the
held-request register port and the registered selects, from synthesis on
run 38's final group views. Both rows are sign-off runs, the group's on
run 38's unchanged layout. The top's area is the cell area that its
sign-off reports.
Run 40 (``runs/30-credit-meter-read-ahead.rst``) lays out the top on the
credit meter's read-ahead refill and registered consumption, in the same
way as run 39. Both rows are sign-off runs, the group's on run 38's
unchanged layout. Run 41 builds the top of a commit that was then taken
back, beside run 40, and its row is the extraction of its routed database
before the ECO, with hold at FF.
Run 42 (``runs/31-test-mode-assertions.rst``) signs off both levels again
on the commit that judges two assertions in functional mode only. It reads
the unchanged layouts of runs 38 and 40, and no stage was run.
Run 08 gives setup and hold after the clock tree, run 09 setup after the
repair at global routing and hold after the tree. Run 10 is the
sign-off run of the database of run 07, whose area is the cell and macro area
that sign-off reports.

Run 02 placed the top with a stand-in abstract of the group, so its figures are
estimates. Run 04 placed it on the views of the group of run 03. Run 06
continues the group of run 05 through the clock tree and global routing, with
hold at FF and propagated clocks; its detailed routing was stopped unfinished
(80% of the first pass, 7,780 violations open). Run 07 repeats it and routes
to the end. Area is the
placed cell and macro area that ``report_design_area`` gives, except for the
top's runs, where it is the top's synthesized logic.
