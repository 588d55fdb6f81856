.. ============================================================================
.. trial_slots.rst : synthesis trial that set SLOTS
.. ============================================================================

=================
Trial of SLOTS
=================

1 Run
=====

Both levels were synthesized with the flow's settings (``make
btb_way-synth btb_top-synth``: ORFS synthesis at the WC corner, RVT, LVT
and SLVT cells, DFFHQx4 barred) once with ``SLOTS`` = 4 and once from a
copy of the tree with ``SLOTS`` = 3 in the package. The counts are the
``cells`` lines of each ``synth_stat.txt``.

The synthesis reports gave the following lines.

.. code-block:: text

   SLOTS = 4   btb_way   12535 5.93E+03 cells
   SLOTS = 3   btb_way    9675 5.53E+03 cells
   both        btb_top   10745 2.08E+03 cells   (partitions as black boxes)

2 Result
========

The totals for four partitions and the top are given in the following
table.

=========  ==========  ========  ==========  =================
``SLOTS``  Partition   Top       Block       From 94,000
=========  ==========  ========  ==========  =================
3          9,675       10,745    49,445      -44,555
4          12,535      10,745    60,885      -33,115
=========  ==========  ========  ==========  =================

``SLOTS`` = 4 comes nearest the estimate and is kept. The partition falls
short of its 20,000-cell estimate mainly because the 2048 valid bits are
clocked in groups of four by their write enables, so each flip-flop needs
no hold multiplexer. No logic was added to reach the estimate. Scan,
clock-tree and hold buffers come on top of these counts in the back end.

The top's count moved to 10,620 cells after later RTL fixes (the arbiter's
region-write generation bit and one kept clock-enable register for each
partition), as synthesized by CI at commit ``3ce905b``. The partition's
count and its placement figures were unchanged there.
