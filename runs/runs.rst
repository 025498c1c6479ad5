Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) in the function mode after detailed placement, with
placement parasitics, ideal clocks, 5% OCV, 10% on the SRAMs and 35 ps of
setup uncertainty. Overflow is from a trial global route. Runs route-1,
route-2, route-3, eco-3, release-1, release-2, release-3, release-4, release-5, eco21-1, release-6 and release-7 are the exception: their timing is sign-off's, on the extracted routed layout with
propagated clocks, and its hold is the worst at any corner. Run period21
times release-6's final layout on sign-off's extraction in the same way, at
the 1,081 ps period. Runs grt-4 and grt-5
and the area and outline trials give the flow's own figures after global
routing (area-v1 after the tree). Area is the standard-cell area after
the scan swap, without the 6,213 um2 of macros. Figures that rest on the SRAM
views (typical only) are estimates.

==========  ==========  ============  ========  ========  =======  ========  =======  ========  ===================
Run         Stage       Commit        WNS (ps)  TNS (ps)  Hold     Overflow  DRC      Cells     Record
==========  ==========  ============  ========  ========  =======  ========  =======  ========  ===================
place-1     placement   a1553b4 (a)   -415.7    -420,795  +13.3    0         not run  137,596   ``placement.rst``
place-2     placement   529406b       -84.8     -2,247    +21.9    not run   not run  144,534   ``placement_2.rst``
place-2-fa  placement   529406b (b)   -225.5    -24,388   +11.2    not run   not run  117,293   ``placement_2.rst``
place-3     placement   bc1ef1e       -26.5     -408      +29.3    0         not run  143,744   ``placement_2.rst``
route-1     sign-off    2ed7b6c (c)   +27.4     0         -8.4     0         0 (d)    142,027   ``route_1.rst``
cts-2       global rt.  3fc9c63 (e)   +5.8      0         +5.0     0         not run  not run   ``cts_2.rst``
route-2     sign-off    954d1c1 (f)   +32.1     0         -5.8     0         0 (d)    134,201   ``route_2.rst``
route-3     sign-off    abccced (g)   +23.3     0         -4.4     0         0 (d)    143,027   ``route_3.rst``
eco-3       sign-off    d8ce4d4 (h)   +23.4     0         +5.9     0         0 (d)    143,157   ``eco_3.rst``
release-1   sign-off    d8ce4d4 (i)   +23.4     0         +5.9     0         0 (d)    143,157   ``release_1.rst``
grt-4       global rt.  a826d5d (j)   +5.5      0         +6.0     0         not run  not run   ``hold_clock.rst``
grt-5       global rt.  a826d5d (k)   +5.1      0         +6.0     0         not run  not run   ``hold_clock.rst``
release-2   sign-off    a826d5d (l)   +29.0     0         +3.0     0         0 (d)    140,075   ``release_2.rst``
eco-a2      ECO route   94c73eb (m)   not run   not run   not run  not run   0 (d)    140,075   ``eco_route.rst``
release-3   sign-off    94c73eb (n)   +28.9     0         +2.9     0         0 (d)    140,075   ``release_3.rst``
area-v1     tree        c6c2fc2 (o)   -29.7     -33       0.0      not run   not run  114,915   ``area_1.rst``
area-ta     global rt.  c6c2fc2 (p)   +3.8      0         +6.0     0         not run  117,459   ``area_1.rst``
area-tb     global rt.  c6c2fc2 (p)   +2.7      0         +6.1     0         not run  110,229   ``area_1.rst``
area-v3     global rt.  c6c2fc2 (q)   +4.7      0         +6.0     0         not run  not kept  ``area_1.rst``
area-v3s    global rt.  c6c2fc2 (r)   +4.5      0         +6.0     0         not run  108,012   ``area_1.rst``
area-v3b    global rt.  c6c2fc2       +5.5      0         +5.7     0         not run  107,278   ``area_1.rst``
area-v3b    sign-off    999bf18 (s)   +35.8     0         +1.8     0         0 (d)    108,631   ``area_2.rst``
area-v3w    global rt.  5c233a3 (t)   +4.7      0         +5.6     0         not run  not kept  ``area_3.rst``
area-v3g    global rt.  5c233a3 (t)   -5.1      -5        -18.6    0         not run  not kept  ``area_3.rst``
area-v3r    global rt.  5c233a3 (t)   +3.4      0         +5.5     0         not run  106,986   ``area_3.rst``
release-4   sign-off    5c233a3 (u)   +25.0     0         +3.5     0         0 (d)    114,491   ``release_4.rst``
eco-n1      ECO route   550d194 (v)   not run   not run   not run  not run   0 (d)    114,491   ``eco_route.rst``
fp-1        global rt.  775f63f (w)   -61.0     -486      +6.0     0         not run  107,883   ``outline_2.rst``
fp-2        global rt.  f3ccfcf (x)   +3.3      0         +6.0     0         not run  108,734   ``outline_2.rst``
fp-3        tree        fe255ef (y)   not run   not run   not run  not run   not run  not run   ``outline_2.rst``
release-5   sign-off    89c8480 (z)   +41.9     0         +2.8     0         0 (d)    114,356   ``release_5.rst``
eco21-1     sign-off    see (aa)      +41.9     0         +2.3     0         0 (d)    114,514   ``eco_1.rst``
release-6   sign-off    3be7ad1 (ab)  +41.9     0         +2.3     0         0 (d)    114,514   ``release_6.rst``
period21    period      3be7ad1 (ac)  -53.1     -3,755    +2.3     not run   not run  114,514   ``timing_21_at_1081.rst``
g30-0       global rt.  cfe16f8       -49.2     -368      -17.4    0         not run  not kept  ``grade_3.rst``
g30-1       global rt.  see (ad)      -19.8     -94       -14.3    0         not run  not kept  ``grade_3.rst``
g30-2       global rt.  see (ad)      +2.6      0         -14.1    0         not run  not kept  ``grade_3.rst``
g30-3       global rt.  3749220 (ad)  +2.6      0         +2.0     0         not run  114,143   ``grade_3.rst``
release-7   sign-off    3749220 (ae)  +32.1     0         +3.5     0         0 (d)    114,467   ``release_7.rst``
sp-1        tree        7c694e8 (af)  +4.7      0         -80.9    not run   not run  111,848   ``spares_1.rst``
ps-1        tree        82415e9 (af)  -23.9     -84       -60.7    not run   not run  not kept  ``spares_1.rst``
sp-2        sign-off    7c694e8 (ag)  +29.3     0         +4.0     0         0 (d)    115,126   ``spares_1.rst``
eco31-1     sign-off    9cc9771 (ag)  +29.3     0         +4.0     0         0 (d)    115,126   ``spares_1.rst``
r31-a       global rt.  a3c392e (ah)  -69.0     -595      -2.1     0         not run  not kept  ``release31_runs.rst``
r31-b       placement   570931b (ah)  not run   not run   not run  not run   not run  not kept  ``release31_runs.rst``
r31-c       global rt.  4db2325 (ah)  +4.1      0         +2.5     0         not run  not kept  ``release31_runs.rst``
r31-d       global rt.  aa98e47 (ah)  +4.1      0         +2.5     0         not run  not kept  ``release31_runs.rst``
r31-e       final       aa98e47 (ai)  +1.9      0         +4.7     0         not run  114,992   ``release31_runs.rst``
release-8   sign-off    a20ca82 (aj)  +1.9      0         +4.7     0         0 (d)    114,992   ``release_8.rst``
==========  ==========  ============  ========  ========  =======  ========  =======  ========  ===================

(a) With the lane and transform files as they stood in the working tree during
that run, between commits a1553b4 and 8b86d42.
(b) With the synthesis script changed to map full adders onto the kit's
``FAx1`` cell (an experiment, not committed).
(c) RTL of commit 277ff10, flow of commit 2ed7b6c.
(d) Router violations and the DRC deck's judged rules.
(e) The placement of route-1 (RTL of commit 277ff10), taken through the clock
tree and global routing; timing from the flow's global-route estimate.
(f) RTL of commit e5341bd, flow of commit 954d1c1, judged before the ECO
stage, whose routing did not finish; the RTL read by sign-off was that of
commit 1ed5763.
(g) RTL of commit 1ed5763 with flops named after their register bits, flow of
commit abccced, judged before the ECO stage, whose routing did not converge.
(h) Route-3's routed database through the ECO stages of commit d8ce4d4, fill
and GDS. Sign-off failed only on four pending rows under which nothing failed
any more; commit 71509f7 removed them.
(i) ``make signoff`` from a fresh clone with an empty build folder; the
checkout moved to commit 71509f7 (``signoff/pending`` only) before the
sign-off step, and ``signoff run --release`` gave SIGNOFF PASS.
(j) Release-1's scan-stitched placement through the tree and global routing
with the hold margins and lane-group clock buffers of commit a826d5d, but
``BUFx2`` hold cells alone and no leaf buffer at the tree stage; timing from
the flow's global-route estimate.
(k) As (j) with the whole back end of commit a826d5d; run release-2 repeated
it up to global routing.
(l) ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with an empty
build folder. Its sign-off step failed only on ``record`` (wire length 4.6%
under release-1's); after ``signoff run --record`` on the same build the
release sign-off passed at commit df25a23, which changes no flow input.
(m) ``flow/scripts/eco_route.tcl`` of commit 94c73eb alone on release-2's
ECO database (``5_3_eco_placed.odb``): one attempt, 0 router violations;
the routed database was neither extracted nor timed.
(n) ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone with an empty
build folder; the same as release-2 up to the ECO's placed database, and
its ECO routed in one attempt. SIGNOFF PASS with ``--release``.
(o) The arithmetic mapping of commit c6c2fc2 with Brent-Kung adders but
full adders as gates, through the tree's timing repair with release 1.1's
hold flow; timing from the flow's own placement estimate after the tree.
Cells are placed cells by unit.
(p) Brent-Kung and ``FAx1`` outside the lane groups; inside them Kogge-Stone
and gate-level full adders (area-ta) or Brent-Kung and gate-level full
adders (area-tb). Release 1.1's hold flow. Timing from the flow's own
global-route estimate.
(q) The netlist of commit c6c2fc2 with release 1.1's hold flow.
(r) As (q) with hold chains shared on a net, and hold still fixed after the
tree as well.
(s) Area-v3b taken on from its global routes through the ECO, the GDS and
the views, with the ECO and view fixes of commits af0f90e and 999bf18; the
sign-off command without lock, the bench checks and record (``goals``
failed only for want of the bench's figures). Not a release run.
(t) Area-v3b's netlist, placement and tree with the chains ordered by the
leaves' clock arrival after the tree: within runs of five groups
(area-v3w), by nearest neighbour with skew counted as wire (area-v3g), and
the same with hops bound at 40 um and long hops buffered (area-v3r, the
script of commit 5c233a3; the other two are earlier forms of it, not
committed). Timing from the flow's own global-route estimate; cells are
placed cells by unit on the global routes.
(u) Release 1.2: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
with an empty build folder; its record is commit 29f8ed6, and ``signoff run
--release`` at that commit on the same build gave SIGNOFF PASS. The same as
area-v3r up to the global routes.
(v) ``flow/scripts/eco_route.tcl`` of commit 550d194 with
``ECO_ACCESS_RULE=near``, a rule limited to the ECO's cells that the next
commit took out again, on release-4's ECO database with the ECO's cells
marked: one attempt, 0 router violations; the routed database was neither
extracted nor timed.
(w) Release 1.2's netlist on the outline of release 2.0 with release 1.2's
flow (global placement at a density of 0.60). Its figures are the flow's own
at the end of the global-route stage, under the flow's constraints, whose
setup repair aims at 5 ps and stopped short in fp-1 (``RSZ-0062``). Cells
are counted without taps.
(x) Fp-1 with global placement at a density of 0.70, through the global
routes.
(y) Fp-2 with the ACS registers clocked one buffer later, through the tree
stage alone; its hold shortfall after the tree is an estimate on placement
parasitics.
(z) Release 2.0: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of commit 89c8480 with an empty ``build/``, on the outline of release 2.0;
``signoff run --release`` at commit 26015f9 on the same build. Cells with
taps.
(aa) Release 2.1's ECO stages on release-5's build, with the ECO's files of
the commit that adds ``runs/eco_1.rst``; sign-off of
``signoff/rdo_ranker_eco.toml`` on that build, without ``--record``. Cells
with taps.
(ab) Release 2.1: ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of commit 3be7ad1 with an empty ``build/``, release 2.0's flow and then the
ECO; ``signoff run --release`` on both configurations at commit ced5a38 on
the same build. Figures are the ECO's final layout's. Cells with taps.
(ac) Release-6's final layout of release 2.1 and sign-off's extraction of it,
timed at the 1,081 ps core period of commit cfe16f8 by ``make
period-timing`` (the flow's loading on sign-off's parasitics, not the
sign-off command); hold is the worst of both modes at any corner. Nothing was
changed in the layout. Cells with taps.
(ad) Speed grade trials at 1,081 ps, the flow's own figures after global
routing. g30-1 and g30-2 ran with working-tree versions of
``flow/scripts/cts.tcl`` and ``hold_fix.tcl`` that led to commit 3749220;
g30-3 is that commit's flow. Cells with taps.
(ae) Release run of release 3.0: ``make signoff SIGNOFF_FLAGS=--record`` from a
fresh clone of commit 3749220 with an empty ``build/``, at the 1,081 ps core
period; ``signoff run --release`` at commit 3ae8ff5 on the same build. Cells
with taps.
(af) Spare and scan-order trials from release 3.0's databases, the flow's own
figures after the tree's repair (hold before the repair on the global
routes), 4 threads. sp-1 ran with the working tree that led to commit
7c694e8; ps-1 is commit 82415e9's order on release 3.0's placement.
(ag) Base with spares built from a fresh clone of commit 7c694e8 with 8
routing threads, and the metal-only ECO on its final database at commit
9cc9771, each judged by ``signoff run`` without ``--release``; the ECO's
record item failed on release 2.1's rows (``spares_1.rst``). Cells with taps.
(ah) Release runs of release 3.1 from fresh clones with an empty ``build/``,
``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=12``, each stopped before
sign-off: the flow's own figures after global routing (r31-a, r31-c, r31-d);
r31-b stopped when the floorplan check failed on CI's placed database of the
same commit, and r31-d in detailed routing when the machine was stopped.
(ai) Release run of release 3.1 from a fresh clone of commit aa98e47 with an
empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=12``,
stopped by hand after the base's final layout and GDS. Timing from sign-off's
record run on its build at commit 948a965 (``--only``, no DRC deck); cells
with taps.
(aj) ``make signoff SIGNOFF_FLAGS=--release`` in a clone of commit a20ca82
on r31-e's build, which redid no stage: both configurations signed off and
every own check passed; the ECO's layout has the base's figures but for hold
(+4.67 ps). Cells with taps.
