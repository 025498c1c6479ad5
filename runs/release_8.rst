Release run 3.1
===============

Run release-8 is ``make signoff SIGNOFF_FLAGS=--release ROUTE_THREADS=12``
in a clone of commit a20ca82, on the build of run r31-e, started at 15:59
UTC on 29 December. Run r31-e, a ``make signoff`` from a fresh clone of
commit aa98e47 with an empty ``build/``, had built the base's layout from
the RTL and was stopped after the base's GDS at the end of its session; the
ECO's stages then ran on its build with aa98e47's make files. Commit a20ca82
holds the figures that ``signoff run --record --only`` wrote from that build
at 948a965 (``release31_runs.rst``). Between aa98e47 and a20ca82 no input of
a flow or ECO stage changed: every stage's input hash of the build equals
the one that a20ca82's files give, and the target redid no stage. It ran
sign-off's two configurations side by side under ``--release``, the
hand-off views of both and the own checks of both.

The base is release 3.0's RTL with the ``IDLE`` change of commit a3c392e,
the 43 spare groups and release 3.0's flow. The ECO maps ``CONTROL`` bit 1
``STOP_ON_ERROR`` onto spare group 10 in metal on M1 to M5, with 18 nets
routed again (``release31_runs.rst``). The ECO's layout is the released
block.

Sign-off
--------

Both configurations passed under ``--release``, each with its ``record``
item equal to the rows of ``runs/signoff.csv`` and its goals met::

    PASS  drc          3 of 3 items passed, 6127 s
    PASS  mutants      2 of 2 items passed, 6146 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rdo_ranker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       13 of 13 items passed, 629 s
    PASS  drc          3 of 3 items passed, 6434 s
    PASS  mutants      2 of 2 items passed, 6500 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rdo_ranker_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's ``frozen`` item finds the base layers, the tree, the pins, the pin
order and the outline equal to the base's, and no shape changed on M6 to
M9 or on V5 to V8. Its goals allow no cell added, removed, moved or resized
and find 18 nets routed again against at most 36.

==============================  =========================  =========================
Figure (sign-off)               Release 3.0 (release-7)    Release 3.1 (release-8)
==============================  =========================  =========================
Setup, func, SS / TT / FF       +32.1 / +207.4 /           +1.9 / +204.0 /
                                +267.3 ps                  +268.9 ps
Setup, shift, SS                +827.2 ps                  +842.8 ps
Hold, SS / TT / FF              +20.1 / +11.3 / +3.5       +12.4 / +11.8 / +4.7
Port skew, SS (limit)           49.6 ps (54.1)             39.7 ps (54.1)
Clock-pin slew, TT              35.1 ps                    41.8 ps
Synthesized cells               99,362                     99,363 (ECO 99,373)
Placed cells                    109,067                    109,592
Cell area                       16,145 um2                 16,216 um2
Wire                            0.631 m                    0.643 m
Power, bench workload, TT       60.44 mW                   60.69 mW
Static drop, VDD / VSS          1.36% / 0.83%              1.36% / 0.83%
==============================  =========================  =========================

The ECO's layout gives the base's figures but for hold at FF (+4.67 ps),
0.643 m of wire and 99,373 synthesized cells. Setup at SS misses the
project's margin of +20 ps on 20 endpoints of lane 0's ACS group
(``release31_runs.rst``, "Setup under the project's margin"). The port skew
fell from 49.6 to 39.7 ps, as trial sp-2 had shown (38.0 ps) once the flow
stopped ending scan chains on flops behind a ``clk_delay`` buffer.

Own checks
----------

Every own check of both layouts passed:

=====================  =========================================================
Check                  Result
=====================  =========================================================
``check-final``        0 failed; utilization 51.9% from synthesis, 55.9% placed;
                       lane boxes 2,503 um2 each; SLVT 1,001 of 109,592 (0.91%);
                       43 spare groups, 731 cells
``clock-slew``         after the tree: 44.0 / 39.0 / 38.0 ps at SS / TT / FF
``clock-slew-final``   46.1 / 41.8 / 40.8 ps, 0 of 17,128 pins over 54 ps
``hold-census``        3,023 hold buffers; ACS hold at FF +7.68 / +7.56 ps, no
                       SLVT cell on the 41 paths into them under +15 ps
``bench-figures``      interval 1,024, latency 1,188 and 1,190, loop 4
``recurrence-runs``    12 bench runs with the checker, 4 cycles
``scan-sim``           17 chains of the final netlist, the longest 1,064 flops
``reset-sim``          every control output known for 64 cycles after the reset
``check-views``        57 checks, 0 failed
``compare-liberty``    within -6.23 ps at SS (``out_valid``) and +4.89 ps at FF
                       (``out_ready``)
``lef-pins``           outline and all 354 pins equal release 2.0's
``eco-own-checks``     the same figures on the ECO's layout and patched copy:
                       check-final, clock-slew-final, hold-census, scan-sim,
                       reset-sim, the patched bench's figures and 12
                       recurrence runs, check-views, compare-liberty, lef-pins
=====================  =========================================================

The SLVT cells by unit (``check-final``): cells without a unit 411, lane 0
front end 227, lane 0 rest 42, lane 0 group 13, lane 1 front end 273, lane 1
rest 33, ranking 2; every other unit 0.

The whole target took 2 h 43 min (9,782 s) and ended with status 0. The
base's views took 19 min, and the two sign-off runs ended at 17:42 and
17:48 UTC; the ECO's views and own checks, with the patched bench, ran
until 18:42. No flow or ECO stage ran. The machine's memory in use peaked
at 38.9 GB (a reading each minute). A 16 GB swap file had been added to the
machine after the out-of-memory stop of the records; no reading showed any
of it in use.

Layout pictures: ``release_8.png`` (the ECO's final layout, spare groups in
magenta) and ``release_8_eco.png`` (the ECO's region: the used spares in
red, the other spare cells in blue, the new wiring by layer).

Not run
-------

The flow was not run again from an empty ``build/`` in one piece: r31-e's
stages ran in one session and release-8's sign-off in the next, on the same
build. ``make hold-census-bad`` and ``make eco-route-bad`` did not run on
this layout. CI (``make test``, 22 steps) passed on a fresh clone of commit a20ca82
with an empty ``HOME`` in 1,308 s, its first 11 minutes beside the run's
last own checks.
