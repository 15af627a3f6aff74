r11-eco: the ECO on r11's routed database
=========================================

The ECO stage (``make eco-final``, ``flow/ce_solver/eco.tcl``) repairs the
routed database against the parasitics of the sign-off timing run on it
(runs/r11.rst, "Timing on the routed database"), one mode and one corner a
session: slew at SS first, then hold to 12 ps at FF and setup to the
21.5 ps floor at SS. Its result is the final layout of release 1.2.

The port budgets were read before the parasitics
------------------------------------------------

The first ECO on r11 (commit ``863bf7b``) was stopped after its five repair
sessions. Its capture session at FF reported

.. code-block:: text

   [INFO FLW-0980] capture at fast before: setup 440.8 ps, hold 12.1 ps off the link ports, 12.1 ps with them, ...
   [INFO RSZ-0033] No hold violations found.

where the sign-off timing run on the same database and parasitics had
found +4.1 ps from ``scan_in[14]`` in capture at FF. The ECO would have
left that path 6 ps short of the 10 ps that release 1.2 keeps at FF.

The sign-off report shows the cause. The port budgets of the SDC count
from the register whose clock arrival lies nearest the mean
(``at_mean_arrival``), and that register is chosen when the SDC is read.
Sign-off reads the SDC with the extracted parasitics in place. The ECO
session read the SDC first and the parasitics after it, so the register
was chosen from estimated wires, and its arrival with the real wires lay
8 ps later than sign-off's. The input delay of ``scan_in[14]`` then counted
from a later edge, and its hold looked 8 ps better. The view models already
read the parasitics first for this reason (``flow/ce_solver/views.tcl``).

The session now reads the parasitics ahead of the SDC. A report-only
session in capture at FF on the same input then gave sign-off's figures:

.. code-block:: text

   [INFO FLW-0980] capture at fast before: setup 443.6 ps, hold 4.1 ps off the link ports, 4.1 ps with them, ...

Sign-off's own figures for the same database were +443.6 ps of setup and
+4.1 ps of hold. The ECO was started again from the routed database.
