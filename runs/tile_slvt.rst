SLVT share in placement repair
==============================

The first placement of the tile met setup with +23.0 ps, but 38.9% of its
cells were SLVT against the limit of 28%. Synthesis had left 17%.

Cause
-----

Setup repair sizes all cells together before routing, including those on paths
that already meet, and trades slack for area by moving them to the fastest
flavour. The repair table showed it on a design with eight failing endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0051] Resized 16456 instances: 3623 up, 0 up match, 1189 down, 11644 VT

A pass that gave slack back for power changed nothing, and a second pass
limited to flavour and size moves swapped 12,593 cells and left 38.2% SLVT.

Fix
---

Placement repair now runs in two passes. The first is barred from SLVT cells
and fixes most of the design by buffering, sizing and swapping to LVT. The
second frees SLVT cells and is limited to the cells of the paths that still
miss, by the repair option named in ``REPAIR_FAILING_ONLY``. Port buffers are
LVT.

=====================================  ========  =====  =================
repair                                 WNS (ps)  TNS    SLVT cells
=====================================  ========  =====  =================
one pass, SLVT free                    +23.0     0      38.9%
one pass, SLVT barred                  +0.9      0      8.4%
same, RTL of the final run             -9.3      -98.4  10.8%
two passes, failing paths on SLVT      +21.5     0      13.9%
=====================================  ========  =====  =================

The second pass changed 1,629 cells, 1,208 of them by flavour. The first three
rows used RTL with 6,776 flops and the last two RTL with 6,780, so the rows
compare the repair and not the netlist exactly.

Not checked
-----------

Hold buffers and the clock tree will add cells, and hold repair may take SLVT
delay cells. The share must be checked again after those stages.
