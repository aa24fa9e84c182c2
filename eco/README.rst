..
   ============================================================================
   eco/README.rst
   The metal-only ECO of release 1.2
   ============================================================================

===================
Release 1.2's ECO
===================

This folder keeps the metal-only ECO of release 1.2: change C4 (the hold of the residual taps) as gates from the spare
groups on release 1.1's layout (specification, section 9.2). Its files run at commit 865b90e, where
``pcmrx_eco.toml`` stands at ``signoff/pcmrx_eco.toml`` and the make targets that apply the diffs and the patch
exist. From commit cb02426 on, change C4 is in the sources and every layout is built on all layers, so neither the
build nor CI reads this folder.

======================  =======================================================================================
File                    Contents
======================  =======================================================================================
``c4_rtl.diff``         change C4 on release 1.1's RTL
``c4_test.diff``        the bench, model and vectors of change C4 on release 1.1's
``c4_gates.patch``      the spare cells that take over the logic of C4, one line a pin with its net
``apply_gates.tcl``     applies the patch to the routed database and routes it incrementally
``gate_paths.tcl``      slack of the paths through the patch's cells
``region_image.tcl``    picture of the patch's cells and nets on the layout
``pcmrx_eco.toml``      sign-off configuration of the ECO layout
======================  =======================================================================================
