Functional ECO of release 1.1
=============================

The files below are the functional ECO of release 1.1: the slot-accounting
patch of the slice RTL, the make include and the stage script that bring its
logic into the routed slice of release 1.0, the scan and comparison scripts,
and the design descriptions and sign-off configurations of the edited slice
and of the top with it. They stand here under the paths that they have in the
release's tree (``eco/``, ``flow/bin_slice/``, ``scripts/``, ``designs/``,
``signoff/``); the router's edit hook that the stage script sources is kept
with the tools (``tools/eco_release11/``).

They run at commit 339b391, where they stand at those paths: check it out in
a clean clone and run ``make signoff`` there (``runs/eco.rst``,
``runs/release11_signoff.rst``). Revision 2.0 and later build the slice from
``rtl/``, which holds the same accounting with six staging slots, so nothing
at the head builds, runs or tests these files, and CI does not read them.
