Retired ECOs
============

Each folder holds the scripts, patches and sign-off configurations of one ECO
that the current layout no longer needs, at the paths they had in the release.
Nothing here is part of the build or of CI, and the files are kept as they
were. They run only from the release's own commit, in a clean clone, where
the top-level ``Makefile`` includes ``eco/eco.mk``:

.. list-table::
   :header-rows: 1

   * - Folder
     - ECO
     - Commit at which it runs
     - Rebuild
   * - ``release_1_1``
     - release 1.1, the line slip fix on release 1.0's layout
     - e3b292e
     - ``git checkout e3b292e && make signoff``
   * - ``release_1_3_1``
     - release 1.3.1, the metal-only slot map fix on release 1.3's layout
     - b0c8f71
     - ``git checkout b0c8f71 && make signoff``

Their changes to the RTL, the model and the testbench were folded into the
sources at the following releases, and the runs that decided them are
recorded in ``runs/eco_line_slip.rst`` and ``runs/metal_eco.rst``.
