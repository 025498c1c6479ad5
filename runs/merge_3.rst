Release 2.1's function merged into the RTL
==========================================

Release 2.1 added the ``DISCARDS`` register as a patch that its ECO applied to a
copy of the RTL. For release 3.0 the patch is part of ``rtl/register_file_core.sv``,
and the testbench is release 2.1's patched bench, which the lock holds. The ECO's
stages, patches and sign-off configuration left main with this change; release 2.1
still builds from its own commit (3be7ad1).

Before anything else changed, the merged RTL was synthesized with release 2.1's
script (``make synth``, 52 s) and compared with the synthesis of release 2.1's
patched copy from run release-6 (``build/eco/synth``).

============================  ==========================  ==========================
Figure                        Release 2.1 (release-6)     Merged RTL
============================  ==========================  ==========================
Netlist                       621,970 lines               equal byte for byte
Cells by unit (``units.txt``) 100,689, 17,060 flops       equal
Sign-off's cell count         99,362                      the same netlist
============================  ==========================  ==========================

The unit table counts the tie cells and feed-through buffers that sign-off's count
leaves out, so it reads 100,689 where sign-off reads 99,362. Every unit's cells,
flops, area and arithmetic equal release 2.1's, so the merge moves nothing that the
speed grade's trials start from.
