Run 01: engine size against rules per bucket
============================================

The engine was synthesized at SS with the project's synthesis script and
the engine's functional constraints, once for each allowed value of
``RULES_PER_BUCKET``, with the value edited in a copy of ``pcl_pkg``. The
cell counts include the SRAM macros and the clock gates, and are taken
before scan insertion, the clock tree and repair.

=== ====== ========= ================ ==================
R   cells  registers area (um2)       worst slack (ps)
=== ====== ========= ================ ==================
3   6,450  2,371     12,722.8         -56.4
4   6,796  2,404     15,524.7         -217.7
5   7,247  2,437     18,329.4         -257.8
6   7,713  2,470     21,142.5         -251.4
=== ====== ========= ================ ==================

The area includes the SRAMs (their Liberty area). The slack is the
synthesis estimate with ideal clocks and fan-out wire loads, before any
buffering, and is not a timing result. The worst paths at R = 4 to 6 end on
the leaf SRAM address pins, where one gate drives 2R macro pins.

The plan expected about 22,000 cells per engine. Every allowed value falls
far short of it, and R = 6 comes nearest, so ``RULES_PER_BUCKET`` is set to
6. No function was added or removed to move the count. The block then
holds 136 SRAMs in place of the planned 104, each engine is wider (15 SRAM
columns of 16.72 um), and the top grows with it.

Run on the RTL of commit ``fb9b834``.
