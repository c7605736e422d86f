Ring frame ECO of release 1.1
=============================

These are the scripts and patches of the ring frame change that release 1.1
made as an ECO on the routed top of release 1.0. The RTL has held the change
since then, and the layout of every later release is built from it, so
nothing here is part of the build, the sign-off or CI.

They run at commit edd1bf0 (release 1.1), where ``eco.mk`` stands as
``mk/eco.mk``, ``hvar_fru_eco.toml`` as ``signoff/hvar_fru_eco.toml`` and
``hvar_fru_eco.json`` as ``designs/hvar_fru_eco.json``. In a fresh clone of
that commit, ``make -j 3 signoff`` builds release 1.0's layouts, applies the
change to the routed top (``make eco``) and signs off the ECO as a level of
its own. The run record is ``runs/ring_eco.rst``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ring_frame.patch``, ``bench.patch``
     - The change to the ring node and the testbench's cut-frame case
   * - ``edit.tcl``, ``place.tcl``, ``repair.tcl``, ``route.tcl``, ``eco.tcl``
     - The netlist edit, placement, repair and routing stages on the routed
       top
   * - ``picture.tcl``
     - Pictures of the changed region
   * - ``eco.mk``, ``hvar_fru_eco.toml``, ``hvar_fru_eco.json``
     - The make targets and the sign-off configuration of the ECO
