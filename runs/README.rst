.. ---------------------------------------------------------------------------
.. README.rst: table of runs
.. ---------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner for setup and the fast corner for hold, in ns. The table of
runs is given below.

===== =============== ======= ====== ====== ========== ========= ============
Run   Stage reached   WNS     TNS    Hold   Overflow   DRC       Area (um2)
===== =============== ======= ====== ====== ========== ========= ============
001   synthesis       n/a     n/a    n/a    n/a        n/a       2,399,813
002   placement       +1.157  0      +0.109 n/a        n/a       2,577,431
003   clock tree      +0.82   0      +0.15  n/a        n/a       2,584,795
004   GDS             +1.260  0      +0.094 1 edge     0         2,597,103
005   sign-off        +1.260  0      +0.094 1 edge     0         2,536,985
006   sign-off        +0.749  0      +0.059 0          0         2,539,660
007   CI, hand-off    n/a     n/a    n/a    n/a        n/a       n/a
008   bench, mutants  n/a     n/a    n/a    n/a        n/a       n/a
009   GDS             +0.722  0      +0.067 0          0         2,540,418
010   sign-off        +0.722  0      +0.067 0          0         2,540,418
011   ECO rehearsal   +0.722  0      +0.067 n/a        15        2,540,497
012   ECO, spare base n/a     n/a    n/a    n/a        0         n/a
013   sign-off        +0.745  0      +0.107 0          0         2,537,327
014   sign-off        +0.557  0      +0.127 0          0         2,546,931
015   slack, power    +0.161  0      +0.115 0          n/a       n/a
016   sign-off        +0.231  0      +0.100 0          0         2,545,417
017   sign-off, ECO   +0.229  0      +0.100 0          0         2,545,417
018   GDS (layout F)  n/a     n/a    n/a    0 (F)      0 (F)     n/a
019   sign-off        +0.400  0      +0.097 0          0         2,539,665
020   sign-off        +0.636  0      +0.082 0          0         2,536,188
021   sign-off, UHD   +0.227  0      +0.048 n/a        0         2,546,606
022   stopped, disk   n/a     n/a    n/a    n/a        n/a       n/a
023   sign-off, UHD   +0.227  0      +0.049 n/a        0         2,546,899
024   sign-off        +0.227  0      +0.049 n/a        0         2,546,899
025   clock repair    +0.221  0      +0.094 0          0         2,545,626
026   sign-off        +0.221  0      +0.094 0          0         2,545,626
===== =============== ======= ====== ====== ========== ========= ============

Area is the instances' area (cells and macros) in run 001, and cell area after
placement plus macro area in run 002 and later. Run 003 gives the tree step's
own figures with placement wires. Run 004 gives sign-off's slack on the
extracted layout, the global route's overflow after the repairs (none before
them) and the router's violation count.
Runs 005 and 006 give the sign-off command's cell area plus macro area. Run
006 is a clean rebuild by ``make signoff`` at placement density 0.40, with the
full reroute before detailed routing and the jointly balanced clock taps.
Run 007 is CI from a clean clone and the hand-off views of run 006's layout.
Run 008 is the bench with better tests for the surviving mutants.
Run 009 gives ``axil_clk`` its trunk, fixes the outline and adds the trunk
repair, the routed-netlist proof and the SRAM margin; its slack is from
the sign-off command's slack, electrical, clocks, placement and routing
checks alone, and its DRC column is the router's count. Run 010 is the
release run: ``make signoff`` and ``.ci/run`` from clean clones of commit
8edf70b.
Run 011 rehearses the CONFIG flag ECO on stand-in spares added to a copy of
run 010's layout; its DRC markers lie in the stand-ins' rows alone.
Run 012 makes that ECO on the candidate 1.1 base with spare cells; its DRC
column is the router's count, and only the layout checks of the sign-off
command ran.
Run 013 brings in the bank clock gates, the tree plan for them, the area
recovery, the decap and the spare cells, over a series of layouts; its row is
the first whole sign-off run of the gated layout, which failed the electrical
check on twelve SRAM data inputs before the slew repair after the diodes.
Run 014 is the release run of release 1.1: ``make signoff``, ``make eco`` and
``.ci/run`` from clean clones.
Run 015 builds the first layouts of the 83 MHz grade; its slack is that of
the sign-off command's slack check at 12.0 ns, and the whole sign-off was not
run.
Run 016 is the release run of release 1.2: ``make signoff`` of both grades,
``make eco`` and ``.ci/run`` from clean clones. Its slack is that of the
83 MHz grade (the 75 MHz grade gave +0.744 ns on the same layout), and its
ECO failed sign-off at both grades.
Run 017 is the release run of release 1.3: ``make signoff`` of the base and
of the metal-only ECO at both grades from a clean clone, and ``.ci/run``.
Its slack is that of the ECO's 83 MHz variant (+0.741 ns at 75 MHz).
Runs 018 to 020 are those of the compact derivative, ``lyssa_cabac_compact``.
Run 018 tries six macro plans, A to F, to global routing; its overflow and
DRC are layout F's, and plans A to E left 8 to 134 gcell edges over
capacity. Run 019 takes layout F through the clock trunk and skew in
layouts F to U; its row is layout R, signed off by the sign-off command
alone, which failed only its record check. Run 020 is the release run of
release 1.4: ``make signoff`` of the block, its ECO and the derivative from
a clean clone, and ``.ci/run``. Its row is the derivative's; the block's
figures equal run 017's. The derivative's area is its cell and SRAM area
from the sign-off command.
Run 021 builds the UHD ECO on the release 1.3 layout and signs it off at
both grades in the working tree; its row is the 83 MHz configuration's,
routed incrementally without a global route of the whole block, and its
area is the sign-off command's cell area plus macro area.
Run 022 is the first release run of release 1.5, which stopped when the
disk filled after 97 minutes; its steps until then passed.
Run 023 rebuilds the UHD ECO with the coder's run in 27 bits and signs it
off at both grades in the working tree; its row is the 83 MHz
configuration's, with the same measures as run 021's.
Run 024 is the release run of release 1.5: ``make signoff`` of all seven
levels from a clean clone of commit 3e2d351. Its row is the UHD ECO's at
83 MHz, equal to run 023's; the other levels' figures equal those of
runs 016, 017 and 020.
Run 025 adds the clock repair after detailed routing and the check of every
clock pin against the SDC's clock limit, and rebuilds the base, the flag
ECO and the UHD ECO in the working tree; its row is the base at 83 MHz
from the sign-off command's slack and electrical checks, and its area is the
sign-off command's cell area plus macro area of the same layout in run 026.
Run 026 is the release run of release 1.6: ``make signoff`` of all seven
levels from a clean clone of commit 00868ff, and ``.ci/run`` on a clean
clone of the commit that records it. Its row is the base's at 83 MHz, equal
to run 025's.
