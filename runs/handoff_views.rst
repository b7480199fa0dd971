Pinout and hand-off views
=========================

Chip integration takes the pinout and a set of views from the final database. We built both from the
second-pass layout as ``make signoff`` rebuilt it from a clean checkout of 781c3c8 (runs/clean_signoff.rst),
``build/backend/6_final.odb`` with SHA-256 e6e92317fd0b, on one processor. The final layout will need the
same runs again, and ``doc/pinout.rst`` will then be written anew.

Pinout
------

``make pinout`` reads the pad ring of the database and compares it with the board pinout in
``scripts/pinout.txt``, which lists the 98 pads edge by edge in board order. A pad's edge is the die edge
nearest to its cell, and its place along the edge is the centre of its bond pad. Apart from the list, the
script holds the database to the plan's rules: receive pads on the west edge, transmit pads on the east, every
other signal on the north or south, exactly two VDD and two VSS pads on each of the west and east edges within
the middle third of the die height (1,560 to 3,120 um), and the VDD and VSS ports on those pads' openings only.
On a pass it writes ``doc/pinout.rst``: every pad with its port, direction, cell, drive, load, supplies and
bond-pad centre, and the corner cells.

::

    Pinout: PASS (98 pads in the board order, core supply through 4 VDD and 4 VSS pads)

The core supply pads sit at 2,087 to 2,592 um on the west edge and 2,134 to 2,546 um on the east edge. The run
took 7 seconds.

``make pinout-fails`` spoils a copy of the database: the ``spi_miso`` pad is removed, ``rx_j0`` is moved onto
the east edge, and ``rx_data[1]`` and ``rx_data[2]`` change places. The check finds each of them::

    Pinout: u_pad_spi_miso (spi_miso) is missing
    Pinout: u_pad_rx_j0 (rx_j0) is on the east edge, not the west edge
    Pinout: west edge out of order at pad 37: u_pad_rx_data_1 where u_pad_rx_data_2 belongs
    Pinout: rx_j0 is on the east edge, which the plan does not allow
    Pinout: FAIL (4 problems against scripts/pinout.txt)

Views
-----

``make views`` wrote these files into ``build/views/`` in about 4 minutes:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
     - made by
   * - GDS with seal ring and fill
     - ``hopt_chip.gds``
     - 196 MB
     - copy of the ``make gds`` stream
   * - LEF abstract
     - ``hopt_chip.lef``
     - 0.6 MB, 88 pins
     - ``write_abstract_lef``
   * - Liberty, slow, typical and fast
     - ``hopt_chip_slow.lib``, ``hopt_chip_typ.lib``, ``hopt_chip_fast.lib``
     - 73 kB each, 92 pins
     - ``write_timing_model``, functional mode, that corner's SPEF
   * - netlist, without and with supply pins
     - ``hopt_chip.v``, ``hopt_chip_pg.v``
     - 31 MB, 46 MB
     - ``write_verilog``, ``write_verilog -include_pwr_gnd``
   * - SPEF, slow, typical and fast
     - ``hopt_chip_slow.spef``, ``hopt_chip_typ.spef``, ``hopt_chip_fast.spef``
     - 115 MB each
     - ``extract_parasitics`` in ``flow/extract.tcl``, capacitance times 1.12, 1 and 0.88
   * - SDC, functional and shift
     - ``hopt_chip_func.sdc``, ``hopt_chip_shift.sdc``
     - 32 kB each
     - ``write_sdc`` after reading the mode's constraints on the final database

Each Liberty model comes from a session of its own corner, because the model takes its nominal voltage and
temperature from the first library read: in one session with all three corners every model said 1.08 V and
125 C. The first models also related the two arcs of ``tx_clk_out`` to ``tx_clk_out`` itself, because that
port carries a generated clock, and OpenSTA warned about both when it read the models back (STA-1212, "timing
group from output port"). The models are now written without the generated clock, and the same arcs relate to
``tx_clk`` with the same delays, and the read-back gives no warning. The longest clock-tree insertion that the
models give, for a rising and a falling clock edge at the pad:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``
     - 3.372 / 3.993
     - 2.287 / 2.687
     - 1.642 / 1.900
   * - ``rx_clk``
     - 1.503 / 2.139
     - 0.960 / 1.370
     - 0.643 / 0.917
   * - ``tx_clk``
     - 1.500 / 2.151
     - 0.961 / 1.380
     - 0.649 / 0.927

OpenROAD read the LEF abstract back (1,876 x 4,680 um, 88 pins) and the three Liberty models (92 pins each).
The signal pins of the abstract lie on the bond pads' TopMetal2, where this database has its ports.

Not done
--------

- The GDS is the 781c3c8 stream, with the kit's metal fill and the GatPoly tiles of that time. The Activ and
  metal strip fill of ``flow/layout_fill.py`` (runs/layout_fill.rst) is not in it.
- No tool other than OpenROAD read the views, and no timing run compared the Liberty models with the flat
  netlist. The LEF abstract was not compared with the GDS.
- The third-pass flow puts the signal ports on the pad cells' Metal5 (``flow/pad_ports.tcl``), so an abstract
  of its database will show Metal5 pins at the pad cells and not at the bond pads.
- ``doc/pinout.rst`` was not rendered, because docutils is not installed.

Fourth pass
-----------

On the fourth pass's final database (runs/fourth_pass.rst), ``make pinout`` passed (98 pads in the board order,
core supply through 4 VDD and 4 VSS pads) and wrote ``doc/pinout.rst``, ``make pinout-fails`` reported its four
problems, and ``make views`` wrote every view listed in the README (GDS 193 MB with the layout fill, LEF,
Liberty at the three corners, both netlists, SPEF at the three corners, SDC for ``func`` and ``shift``) in
about 4 minutes. No tool other than OpenROAD has read the views, and the Liberty models were not compared with
the flat netlist.

Fifth pass
----------

On the first ECO's final database of the fifth pass (runs/fifth_pass.rst), ``make pinout`` passed (98 pads in
the board order, core supply through 4 VDD and 4 VSS pads) and wrote ``doc/pinout.rst`` (die 1,888 x 4,680
um), ``make pinout-fails`` reported its four problems, and ``make views`` wrote every view listed in the README
(GDS 195 MB with seal ring and fill, LEF, Liberty at the three corners, both netlists, SPEF at the three
corners, SDC for ``func`` and ``shift``). No tool other than OpenROAD has read the views.
