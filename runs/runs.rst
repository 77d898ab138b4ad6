Runs
====

=====================  ===========  ==========  ==============  ======  ========  ===  ===========
Run                    Stage        WNS (ps)    TNS (ps)        Hold    Overflow  DRC  Area (um2)
=====================  ===========  ==========  ==============  ======  ========  ===  ===========
`First placement`_     repair       -467        -2,780,266      n/a     n/a       n/a  17,100
=====================  ===========  ==========  ==============  ======  ========  ===  ===========

.. _First placement: first_placement.rst
