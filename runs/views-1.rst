Hand-off views, first build
===========================

``make views`` now writes the hand-off set of both levels from their final databases and checks it.
Each level gets its LEF, a Liberty file for each of the slow, typical and fast corners, and the SDC of the function and shift modes, beside the GDS, the netlist, the SPEF, the final database and its DEF.
The folder also gets a ``SHA256SUMS`` file, and the target ends with the two view checks ``check-views-slice`` and ``check-views-engine``.

Causes and fixes
----------------

- The abstract writer read the SDC only before extraction, so the port budgets counted from a mean clock arrival of unextracted clock wires, which the finish stage had already stopped doing (top ECO record, finish stage input).
  It now reads the constraints again once the extracted parasitics are in.
  On the same databases the Liberty and LEF files of both levels came out the same to the byte as before the change, so the top's layout, which reads the slice's views, is not rerun by it.
- The hand-off SDC was a copy of ``constraints/BLOCK.sdc``, which picks its mode from a variable and sources the sign-off helper for the mean clock arrival, so it could not be read outside this project.
  A fourth session per level now reads the shift mode, and the slow session the function mode, and each writes its SDC out after extraction, driving cells included.
- The hand-off had no copy of the final database. The ``.odb`` and the DEF of both levels are now in it.
- The top's view rule named only its LEF as its output, so a lost Liberty file was never written again. Both levels now share one rule body, and every view is a target. The top's views stamp also holds the tool versions and the list of sessions.
- The model SDC without driving cells is now called ``BLOCK_CORNER_model.sdc``, so that it cannot be taken for a hand-off SDC.

How it was run
--------------

The layout stages of both levels were being rerun in ``build/`` at the time, with a changed grid script for the top, a changed slice RTL and another thread count for the slice floorplan.
``make views`` there would have redone those stages, so it was not run in ``build/``.
We ran the same rules on a scratch root whose final files link to those in ``build/``, with ``-o`` keeping make from remaking the layouts:

::

   make views BUILD_ROOT=build/h_views/root -o build/h_views/root/lpm_slice/7_finish.odb \
     -o build/h_views/root/lpm_engine/7_finish.odb -o build/h_views/root/lpm_slice/7_finish.gds \
     -o build/h_views/root/lpm_engine/7_finish.gds

The eight sessions and the copies took 58 s and 717 MB.
The slice's database is the one in ``build/`` whose views the top's layout reads. Whether it is byte for byte the database of the slice's signed-off run was not checked.
The top's is a trial layout of the reworked grid from the working tree, not signed off, whose finish stage read +41.8 ps of setup and +6.7 ps of hold after its ECO.
The set is therefore a rehearsal, and ``build/views`` must be built again from the final run.

.. list-table::
   :header-rows: 1

   * - Input
     - SHA-256, first 12 digits
   * - ``lpm_slice`` database, DEF, GDS
     - ``67c02e50c234``, ``6c781e0f2cb8``, ``870bfc798518``
   * - ``lpm_engine`` database, DEF, GDS
     - ``affd874e80b5``, ``9bbf4c0b4205``, ``633a5552758a``

The slice's LEF and three Liberty files equal, to the byte, the views that the top's layout read.

Checks
------

::

   PASS lef_pins: 588 LEF pins against 588 netlist port bits
   PASS lib_pins slow: 588 Liberty pins against the netlist's port bits
   PASS arcs slow: 891 arcs, every pin but scan_en test_mode
   PASS same_arcs: the arcs of the three corners
   PASS link: lpm_slice_wrapper links u_lpm_slice to the Liberty cell
   slow     worst clock to output 433.0 ps, hold from inputs timed
   typical  worst clock to output 309.6 ps, hold from inputs timed
   fast     worst clock to output 238.2 ps, hold from inputs timed
   PASS corner_order: clock to output falling from slow to typical to fast
   VIEWS PASS: lpm_slice views in build/h_views/root/views read, link and carry every arc at all three corners
   TOP GDS PASS: 8 copies of lpm_slice at the DEF's places, with their layout inside

The typical and fast corners gave the same pin and arc lines as the slow one.
We also ran the slice check's script by hand on the top's views, with its three clocks.
Every pin had its arcs except the hold arcs of ``core_rst_n``, ``cfg_rst_n`` and ``trst_n``, which the SDC drops with false paths, and the two static test controls.

Each check was seen to fail on bad inputs kept in ``build/h_views``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Lines printed
   * - fast Liberty without the setup arc of ``req_valid``
     - ``FAIL arcs fast: 890 arcs, every pin but scan_en test_mode; 1 fault: req_valid setup`` and ``FAIL same_arcs: ... core_clk>req_valid>setup not at fast``
   * - slow Liberty renamed as the fast one, as a session with several corners loaded writes it
     - ``FAIL corner_order: ... clock to output 433.0, 309.6, 433.0 ps at slow, typical, fast``
   * - typical Liberty cut off half way
     - ``VIEWS FAIL: the timer warned or stopped while reading``
   * - folder without views
     - ``VIEWS FAIL: missing or empty build/h_views/nowhere/lpm_slice.lef``
   * - top GDS with the reference of ``u_slice4`` removed
     - ``TOP GDS FAIL: 7 references of lpm_slice in lpm_engine, 8 expected`` and ``no reference where the DEF places u_slice4 at (9.936, 4.32) N``
   * - top GDS with the ``lpm_slice`` cell emptied
     - ``TOP GDS FAIL: lpm_slice holds 0 shapes and 0 instances``, and 55 top cells for the orphaned kit cells
   * - missing GDS, missing DEF
     - ``TOP GDS FAIL: cannot read ...``

Left open and unchecked
-----------------------

- ``make views`` has not run in ``build/`` itself. ``build/views`` still holds the set of the earlier top layout, with copies of ``constraints/*.sdc`` in place of the written SDC.
- The timer warned in each of the top's three model sessions that the model leaves out path exceptions given with ``-to``. Those are the clock-crossing bounds and the hold false paths between clocks, so the top's Liberty may be tighter than its SDC on crossing paths.
- Reading the top's SDC a second time warns where a scan port of bits 160 to 195 carries both clocks, because a later line without ``-add_delay`` replaces the delays of the first read. The lines after it add the second clock back, and the written SDC holds both clocks at ``scan_in[195]``.
- Nothing measures the driving cell in a written model. The writer only refuses an SDC that has no ``set_driving_cell`` line to leave out.
- The corner-order test compares the worst clock to output at each corner, so a single arc copied from another corner would pass it.
- The top's Liberty has no make target of its own. Its three reset inputs would need a setup-only rule in the script.
- The GDS check counts the slice cell's shapes and instances. It does not compare them with the slice's own GDS, which the GDS merge does by layer.
