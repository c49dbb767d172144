Run r10: bump pitch of the slice's supply
=========================================

``make bump-pitch TOOL_THREADS=2`` on the routed slice of run r06 (the final
database and parasitics of the slice flow). It took about a minute on 2
threads and 1.1 GB. The script loads the slice as the final stage does before
its drop estimate, at SS with the default switching activity and the scan
enable free, and solves each rail once with the M9 pins as sources and then
from bump arrays of pitch 54, 40, 30, 25, 20, 15 and 10 um.

Each rail has its own square array of 10 um bumps on M9, and the other
rail's array is half a pitch away in x and y. Each pitch is solved with the
VDD array centred on the die and again with the VSS array centred, and the
worse drop of each rail is kept. The sweep runs once with the top's cells
alone, as in the final stage, and once with each partition drawing the
38.45 mW of its own sign-off run at its pads (343 mW in all).

The estimate in the final stage is not fed from bumps
-----------------------------------------------------

The final stage's estimate (3.01% VDD, 3.69% VSS in the log of the r06
layout) has been read as a bump estimate, but the supply nets' M9 pins are
taken as the sources whatever ``-source_type`` and the bump settings say. With
the default bumps and with a 54 um pitch both rails read 3.01% and 3.69%, as
they do from the pins, and VDD read 3.01% again with the other source types
and with 10 um bumps every 20 um. A single 20 um bump in the middle, given
as a source file, read 13.22%. The script therefore writes each bump array as
a source file. The final stage's figure is the drop with the straps fed along
their whole length, as in sign-off, but at SS and with default activity.

Results
-------

.. list-table:: Worst drop, flow's estimate at SS, and its ratio to straps fed along their length
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Pitch
     - Top's cells, VDD and VSS
     - With partitions, VDD and VSS
     - Ratio with partitions
     - Scaled to the r06 sign-off
   * - straps
     - 3.01%, 3.69%
     - 3.01%, 3.69%
     - 1.000, 1.000
     - 0.91%, 0.66%
   * - 54 um
     - 4.95%, 5.65%
     - 6.23%, 6.91%
     - 2.066, 1.871
     - 1.88%, 1.24%
   * - 40 um
     - 4.42%, 4.82%
     - 5.04%, 5.05%
     - 1.673, 1.368
     - 1.52%, 0.91%
   * - 30 um
     - 3.97%, 4.67%
     - 4.18%, 4.84%
     - 1.388, 1.312
     - 1.26%, 0.87%
   * - 25 um
     - 3.60%, 4.42%
     - 3.70%, 4.52%
     - 1.226, 1.224
     - 1.11%, 0.81%
   * - 20 um
     - 3.57%, 4.03%
     - 3.63%, 4.05%
     - 1.204, 1.098
     - 1.09%, 0.73%
   * - 15 um
     - 3.25%, 3.86%
     - 3.28%, 3.87%
     - 1.087, 1.049
     - 0.99%, 0.70%
   * - 10 um
     - 3.01%, 3.69%
     - 3.01%, 3.69%
     - 1.000, 1.000
     - 0.91%, 0.66%

By the flow's estimate no pitch keeps the slice within 1%, and the script says
so for both currents. The straps alone already read 3.01% and 3.69%. The gap
to sign-off's 0.91% is mostly power and corner: the top's cells draw 35.7 mW
at SS and 0.63 V with default activity, against 15.0 mW at TT and 0.7 V with
the workload, which alone accounts for a factor of about 2.9.

The ratio column is what the bumps add. Scaled to sign-off's drop of the
frozen slice (0.91% VDD, 0.66% VSS), 10 um bumps that land on the straps
keep the slice within 1% at 15 um or less for each rail (0.99% VDD). With the
ECO's 0.92% the same pitch gives 0.998%. At 10 um the bumps touch along the
whole strap and the drop equals that of the straps, which checks the method.
The worst point stays in the centre channel near the merge unit at every
pitch.

The integration guide states the figure as 15 um for bumps on the straps
themselves, and otherwise asks for a layer above M9 that feeds every strap
along its length, as sign-off assumed.

Left out
--------

* The partition's own drop (0.86% in run r06) adds on top of these figures.
* The chip's grid above M9, the bumps' own resistance and the package are not
  modelled, and a bump feeds only the straps that it lands on.
* The scaling takes the flow's ratio onto the sign-off command's model, whose
  layer resistances and worst points differ (sign-off's worst VDD point is at
  the west edge). It is an estimate, not a check.
* Bump sizes other than 10 um and other offsets between the two rails' arrays
  were not run.
* The ECO's layout was not run. Its figure above scales the frozen layout's
  ratio.
