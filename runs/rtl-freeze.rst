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

Changes after the freeze
------------------------

``rtl/`` holds release 1.0's RTL, which is the locked copy, and stays so.
Changes since the release go into the functional ECO of release 1.0, as a
patch that make applies to a copy of the project (run record "ECO of
release 1.0"). The comments of 19 RTL files had been rewritten at commit
``2f4e279``, and commit ``103b600`` took them back with the rest of
``rtl/``, so that the flow rebuilds release 1.0's databases exactly.

The first change in the ECO fixes a failing test. The ``core_reset`` run was
given core resets of one and two cycles, which the interface allows, beside
the three-cycle ones. With a one-cycle reset ``iss_ready`` rose for one
cycle during the reset:

::

    BENCH ERROR at cycle 7329: iss_ready high in cycle 7330, during core reset or initialization (j=7325, k=7326)

``iss_ready`` is reset by the first stage of the reset tree, one edge ahead
of the registers behind its ``allow`` term (the initialization count and
the loaded flag). With a one-cycle reset the first stage is released at the
very edge at which the second stage first resets those registers, so
``iss_ready`` took the old ``allow`` once. In ``vrf_issue.sv`` the second
stage now holds ``iss_ready`` low as well. Runs of the cluster bench on the
RTL before and after the fix:

================================  ==========================  =====================
RTL                               core resets of 1, 2, 3      other runs
================================  ==========================  =====================
before the fix                    12 errors, one each reset   pass
                                  of one cycle
after the fix                     pass                        pass
================================  ==========================  =====================

A sweep on copies of the bench, with all twelve resets of the run at 1, 2, 3,
4 or 6 cycles and delayed by 0 to 5 or 8 cycles after the ring write,
passed after the fix. Before it, only the one-cycle resets failed.

The second change decides the handshake resets once, on ``ring_clk``, and
holds them for at least six ring cycles (design review S5). Both changes
touch the top alone. Placed anew with the first of them, the top did not
close (run record "Closure of the top", "After the iss_ready fix"), which is
why they reach the layout as an ECO.
