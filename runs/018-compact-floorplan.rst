.. ---------------------------------------------------------------------------
.. 018-compact-floorplan.rst: macro plans of the compact derivative
.. ---------------------------------------------------------------------------

=======================================
Run 018: macro plans of the derivative
=======================================

Run 018 built the compact derivative from the patched RTL to global routing
in six layouts, A to F, with ``make LAYOUT=compact gds THREADS=8`` in the
working checkout. Each took under six minutes to global routing. The outline,
the pins and the netlist were those of release 1.4 (specification, sections
16.1 and 16.3) in every layout; only the macro rules changed. The figures are
the global router's final congestion report after the antenna repair of
``flow/antennas.tcl`` and its rounds of cell clearing.

1 Layouts
=========

============ ============================================= ============ =================== ================
Layout       Macro plan                                    Overflow     Tightest area       Above capacity
============ ============================================= ============ =================== ================
A            m,n tables in a west column, context tables   10 edges     (1214.4, 800.4)     1.5% of the die
             centred in a middle column with 81 um to      (met4 8,     117%
             each side, FIFO in the southeast corner       met2 2)
B            as A, context tables one channel east of the  134 after    (731.4, 703.8)      2.0%
             m,n tables, 122 um lane to the east           the repair   148%
C            every macro on an edge: both context tables   not routed   (1642.2, 469.2)     7.2%
             along the south edge, FIFO on the east edge   further      689%
             above them
D            context table 0 in the southeast corner,      9 edges      (1159.2, 579.6)     1.2%
             FIFO on the east edge above it                (met4 8,     117%
                                                           met2 1)
E            as D, every macro off the core edge on the    8 edges      (1269.6, 565.8)     1.6%
             6.9 um tile rule (tables' tops 0.54 to        (met4 5,     118%
             0.80 um above a tile line)                    met2 3)
F            as E, the 349 um pocket between the context   0            (1283.4, 1062.6)    2.9%
             tables kept free of logic by a soft blockage                115%
============ ============================================= ============ =================== ================

2 Diagnosis
===========

- Layout A: the congested gcells lay at the north-east corner of the lower
  context table, where the context logic between the two tables met the
  81 um channel to the east column. Both channels carry soft blockages, so
  every net between the middle and the east went through that corner.
- Layout B moved the tables west to give the east a lane of 122 um, and
  the fault moved to the 40 um channel between the m,n tables and the lower
  context table, at 148%.
- Layout C put every macro on an edge, so that the logic has one field in
  the middle. The south-east corner below the FIFO and beside context table
  0 was closed off by the two macros; the logic placed there reached the
  rest only through their 45 um channel (689%).
- Layout D put context table 0 in the corner and the FIFO above it. The
  overflow, all met4 upright, lay along the row at y 490 to 497 um, the
  height of the tables' tops, between the two tables.
- Layout E moved the tables' tops onto the tile rule, which the kit's notes
  give for SRAM edges. The same row stayed over capacity, so the tile line
  was not the cause. The placement picture showed a column of context logic
  reaching down into the pocket between the tables, whose mouth carried all
  of its wires.
- Layout F kept the pocket free of logic with a soft blockage. Global
  routing ended with no overflow after two rounds of cell clearing, and
  detailed routing ended with no violation; its clock trunk failed the
  trunk rule, which run 019 follows.

The tile rule of layout E stays, since it costs nothing and the kit's notes
ask for it; the pocket rule is ``LYSSA_POCKET`` in ``flow/compact.mk``.
