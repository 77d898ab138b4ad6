State encoding trial
====================

This run took the synthesis of commit ``42545f4``, which keeps the RTL's
encoding of every state register (``-nofsm``), through the hold stage
(``make hold`` in a checkout of that commit, four threads a stage), beside
the sign-off run of run Second release pass. It was judged at the hold
stage, on the global routes, and was not routed in detail: the detailed
route needs the machine to itself.

Its synthesis netlist, in the floorplan database, passed sign-off's RTL
check alone (``--only rtl``), 7 of 7 items, where run Release pass's
synthesis netlist failed it (*Second release pass*, RTL check).

===========  ==========  ==================================================
Stage        Time (s)    Result
===========  ==========  ==================================================
synth        164         89,143 cells (run Release pass: 89,097)
floorplan    21          56.10% of the core before taps (56.07%)
place        453
repair       648
cts          1,321       setup -2.6 ps, hold +4.6 ps; 336 clock gates split
                         into 1,142 more copies (run Release pass: 226 and
                         986)
grt          1,654       no overflow, 1,237,387 um of wire, setup -1.6 ps,
                         hold -13.4 ps before the hold stage
hold         240         setup -2.0 ps, hold +5.0 ps, 386 hold buffers
===========  ==========  ==================================================

Run Release pass read, at the same stages, setup -31.2 ps after the tree,
-4.3 ps at global route and -47.5 ps after the hold stage, with 581 hold
buffers there. The encodings kept cost 46 cells, and at global route this
layout is no worse than run Release pass's. The tree split 110 more gates;
why the gate count changed with the state encoding was not read.

Not run: the detailed route, the ECO stage, the final checks and sign-off
on this synthesis.
