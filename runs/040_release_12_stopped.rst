.. ----------------------------------------------------------------------------
.. 040_release_12_stopped.rst  first release 1.2 builds, stopped in the ECO
.. ----------------------------------------------------------------------------

=====================================================================
Runs 040 and 041: release 1.2 builds at d96ea44, stopped in the ECO
=====================================================================

1. Runs
=======

``make signoff`` (run 040, base outline) and ``make NSP_VARIANT=small
signoff`` (run 041, derivative) from empty build folders, each in a clone
of its own at commit ``d96ea44``, side by side from 10:48 UTC, at the
flow's thread counts (8, and 14 for detailed routing and the fill stage).

2. Results
==========

Both reached the closing ECO in the fill stage and stopped there::

    [INFO FLW-1006] ECO: u_cbuf1.u_ram clock lead 98.6 ps
    Error: fillcell.tcl, 16 invalid command name "NULL"

The SRAM step puts a delay buffer at each SRAM that leads by more than
75 ps beside the output of the SRAM's clock driver, and looked for that
output as a buffer's ``Y``. With the SRAM clock gates the driver is an
``ICGx8DC``, whose output is ``GCLK``. Commit ``c177e20`` takes the
driver's output from the SRAM clock net instead. The stages before the
ECO, with their times and peak memory, are given below.

=====================  =================  =================
stage                  run 040 (base)     run 041 (small)
=====================  =================  =================
synthesis              3 min 41 s         3 min 33 s
floorplan              1 min 7 s          1 min 7 s
global placement       12 min 27 s        13 min 1 s
placement repair       8 min 44 s         8 min 25 s
detailed placement     2 min 44 s         2 min 40 s
clock tree             37 min 35 s        28 min 54 s
global route           24 min 30 s        17 min 51 s
detailed route         33 min 38 s        32 min 51 s
detailed route memory  18.9 GB            17.1 GB
=====================  =================  =================

Both detailed routes ended with no violation and global route had no
overflow in either. The SRAM leads of the tree stage are those of run
036. Runs 042 and 043 take these detailed routes through the corrected
ECO and sign-off; runs 044 and 045 build the corrected commit from empty
folders.
