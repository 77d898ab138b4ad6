Second route attempt
====================

This run rebuilt the block from the floorplan at commit ``9d51aa3`` (RTL of
commit ``ae01fee``), whose floorplan stage places every macro with the
centres of its edge pins on an M3 track, and took it through the clock tree,
global route and into detailed routing (``make route``). Its logs were read;
its databases were not kept. It decided the second rule of the macro
placement (R0 macros clear of the M5 strap pairs, see *Physical
implementation*, Macro placement).

Clock tree and global route
---------------------------

The clock tree stage split 28 clock gates of more than 24 sinks into 500
copies and hung the ten SRAM clock pins on the register tree. The stage
summaries, on estimated wires after the tree and on global-route wires after
global route, both at SS in func::

    Timing: cts, setup WNS -81.7 ps, hold WNS -44.2 ps
    Timing: grt, setup WNS -116.4 ps, hold WNS -202.3 ps

The setup repair's last TNS was -2,167 ps after the tree and -3,909 ps in
global route. Global route ended without overflow (29.63% of the tracks used:
M2 45.4%, M3 41.5%, M4 38.8%, M5 21.9%, M6 29.9%, M7 4.7%).

Detailed route
--------------

The detailed router stopped in its first iteration on DRT-0255 (no path) at
17 pins, of ``u_sram_ivh1`` and ``u_sram_buf1`` only; ``u_sram_ivh0``, whose
pins had stopped it in run First routed pass, routed. The three macros are
placed R0, with their pins on the west edge:

==============  ===========  ======================  ==========================
Macro           Pin edge x   Nearest M5 strap pair   M5 track across the pins
==============  ===========  ======================  ==========================
``ivh0``        144.501 um   2.1 um west             no
``ivh1``        250.989 um   1.0 um west             yes (251.004 um)
``buf1``        250.989 um   1.0 um west             yes (251.004 um)
==============  ===========  ======================  ==========================

The floorplan now moves an R0 macro east until neither holds, which takes
``ivh1`` and ``buf1`` 1.224 um east and leaves ``ivh0`` where it was. Which of
the two conditions stops the router was not isolated.

Not checked
-----------

No sign-off check ran on this run's databases, and the hold buffer, clock
skew and chain checks were not run on them.
