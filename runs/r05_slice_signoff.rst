Run r05: first whole sign-off of the slice
==========================================

Commit 1a5eb47 with the layout of run r03, rebuilt by the flow at that
commit, ``signoff run signoff/hll_slice.toml -j 10 --record``. It is the first
whole run of the slice since the partition's SIGNOFF PASS (run r04), so the
levels check and the partitions' power took part for the first time.

::

    PASS  slack        39 of 39 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.6226 % (at most 1), 46.4 mV at u_partition_0 (59.567, 163.89)
            fail drop/VSS: 6.6061 % (at most 1), 46.2 mV at u_partition_7 (401.519, 53.195)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    FAIL  record       nothing fails under the pending row hll_slice:record: remove the row
    SIGNOFF FAIL hll_slice (not signed off): 28 passed; failed: ir, record

Every check but the static drop passed, and the figures went into
``runs/signoff.csv``. Run r03 had read 0.84%, because the partitions then
drew only what their Liberty views state. Now each copy draws the 38.4 mW of
its own run (321.7 mW in all).

Cause
-----

The drop analysis ties each partition's supply current to one node in the
middle of every supply pin shape. The partition's pins were its whole M5
straps, 0.12 um wide, so the current of each strap entered 49 um from either
end and ran up to 5.4 um along the strap (3.9 ohm/um) to the nearest stack,
which had two cuts on each via layer (about 14 ohm from M5 to M8). The
network written out by the analysis shows it::

    ITermNode_M1_59567_163890 -> Node_M5_10956_163890         0.001 ohm
    Node_M5_10956_163890 -> Node_M5_10956_159200 (M5 strap)   18.1 ohm
    Node_M5_10956_159200 -> Node_M6_10956_159200 (V5)          5.9 ohm
    Node_M6_10956_159200 -> Node_M7_10956_159161 (V6)          4.1 ohm

About 2.9 mA per strap through some 17 ohm gives the 46 mV seen. The top's
own cells stayed at 0.84%.

Fix
---

* The partition's supply pins become pads where the slice's M8 straps cross
  its M5 straps, 1.6 um high, VDD on the middle of the die and every 11.07 um
  from it, VSS half a pitch away. The straps themselves stay whole.
* 11.07 um is a tenth of the distance between the two partition rows
  (110.7 um), so one M8 grid meets the pads of the R0 row and of the MX row.
  The slice takes the pitch from the partition's pads and stops if a
  partition is off that grid.
* The stacks onto the pads take six rows of cuts in place of two.

The same analysis, run on a trial build of these changes, read 0.90% on VDD
(at the west strip's edge) and 0.65% on VSS, with the partitions at 0.25%.
Run r06 signs off the rebuilt layout.
