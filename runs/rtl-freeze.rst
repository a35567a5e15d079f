RTL freeze
==========

The RTL is frozen as it stands at commit ``a39c121``, the last change to
``rtl/`` and ``models/`` (the mask partition's seventh scan chain). Every
level's sign-off run since then was made on that RTL:

==============  ====================  ======================  ==================
Level           Lines covered         Branches covered        Mutants caught
==============  ====================  ======================  ==================
``vrf_slice``   248 of 248 (100%)     93 of 93 (100%)         28 of 30, 19 of 20
``vrf_mask``    181 of 181 (100%)     66 of 66 (100%)         30 of 30, 16 of 20
``huaihe_vrf``  697 of 697 (100%)     257 of 257 (100%)       30 of 30, 18 of 20
==============  ====================  ======================  ==================

The limits are 90% of lines and branches, and 85% and 70% of the mutants.
``make ci`` runs the coverage check on every landing, beside lock, design,
bench and mutants.

The layout runs called for no change of the RTL. Their misses (the run
records "Routing of the partitions" and "Routing of the top") lie in the
clock trees, the grid and the top's routing. One question was found in the
RTL and left as it is. An injection armed by a ring write that reaches a
slice while the core is in reset is armed in some handshake phases and not
in others, and the interface now leaves that case undefined (the run record
"Mutants").

From here an RTL change needs a reason from a report, a review row or a
failing test, and the run that shows it.
