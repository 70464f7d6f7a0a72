ECO files of earlier releases
=============================

The files here are the functional ECO that gave release 1.1 its
``MAX_CYCLES`` register on the routed top of release 1.0.1 (ECO 1, recorded
in ``runs/eco1.rst``). The layout of record no longer needs them: since
release 2.0, ``MAX_CYCLES`` is part of the RTL and both levels are built
from it. They are kept as the ECO was run, and neither the build nor CI
reads them.

They run at commit 8952edf (release 1.1), where they stand at the paths
below and the Makefile's ECO 1 targets (``eco1`` and those it needs) use
them. In a clean clone of that commit, ``make signoff`` rebuilds release
1.1 with the ECO.

==========================  =======================================  ====================================================
File here                   Path at commit 8952edf                   Content
==========================  =======================================  ====================================================
``rtl.patch``               ``eco/rtl.patch``                        RTL change of ECO 1 against release 1.0.1
``tb.patch``                ``eco/tb.patch``                         bench change of ECO 1
``max_cycles_patch.sv``     ``eco/max_cycles_patch.sv``              logic that ECO 1 adds to the routed top
``max_cycles_patch.sdc``    ``flow/osd_top/max_cycles_patch.sdc``    constraints of the patch logic's synthesis
``eco1.tcl``                ``flow/eco1.tcl``                        edit of the routed top's database
``osd_top_eco1.json``       ``designs/osd_top_eco1.json``            design description of the ECO top
``osd_top_eco1.toml``       ``signoff/osd_top_eco1.toml``            sign-off configuration of the ECO top
==========================  =======================================  ====================================================
