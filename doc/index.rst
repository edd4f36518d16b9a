Cocoa-EXC documents
===================

Cocoa-EXC is the damper's exciter for emittance blow-up and abort-gap
cleaning. Its documents are these:

- *Cocoa-EXC specification*, the function, the arithmetic, slot timing,
  settings, memories, clocks, resets and test.
- *Cocoa-EXC interface*, the ports, the AHB-Lite access, the register map,
  the outcome wherever requests meet, and the resets.
- *Cocoa-EXC physical plan*, the timing budgets, outline, macro rows,
  regions, pins, power grid, clocks and scan.
- *Integration notes*, what the chip needs to place, connect and time the
  block, and how the two revisions differ.
- *Design review*, the faults found in the plan, their fixes and the tests
  that cover them.
- *Release notes*, what release 1.3 delivers for each revision, its runs,
  its views, what changed from 1.2 and what is open.
