Dauphin-HOPT integration notes
==============================

Dauphin-HOPT is a flat chip in IHP SG13G2 with 98 pads. It keeps the board pinout of the previous part: the
receive bus on the west edge, the transmit bus on the east edge, and core clock, SPI, reset and test pins on
the north and south edges. This note gives what a board or package designer needs. Register and bus
behaviour is in the interface document.

Pinout
------

Pads are listed in ring order. Input pads are ``sg13g2_IOPadIn``, the transmit bus and ``tx_clk_out`` use
``sg13g2_IOPadOut16mA``, and ``spi_miso`` uses ``sg13g2_IOPadTriOut16mA``. Core supply uses ``sg13g2_IOPadVdd``
and ``sg13g2_IOPadVss``, pad supply ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.

.. list-table:: West edge, north to south (40 pads)
   :header-rows: 1

   * - pads
     - cell
     - board
   * - ``rx_data[31:16]``
     - ``sg13g2_IOPadIn``
     - from the framer, timed to ``rx_clk``
   * - IOVDD, VDD, VSS
     - supply pads
     - 3.3 V pad supply, 1.2 V core supply and ground
   * - ``rx_clk``, ``rx_j0``
     - ``sg13g2_IOPadIn``
     - forwarded receive clock and frame pulse
   * - VSS, VDD, IOVSS
     - supply pads
     -
   * - ``rx_data[15:0]``
     - ``sg13g2_IOPadIn``
     - also the scan inputs under ``test_mode``

.. list-table:: East edge, north to south (50 pads)
   :header-rows: 1

   * - pads
     - cell
     - board
   * - ``tx_data[31:16]``
     - ``sg13g2_IOPadOut16mA``
     - 8 pF each, timed to ``tx_clk_out``
   * - IOVDD, IOVSS
     - supply pads
     -
   * - ``tx_spe[3:0]``
     - ``sg13g2_IOPadOut16mA``
     - 8 pF
   * - VDD, VSS
     - supply pads
     -
   * - ``tx_clk``
     - ``sg13g2_IOPadIn``
     - transmit clock from the card
   * - ``tx_clk_out``
     - ``sg13g2_IOPadOut16mA``
     - 8 pF, forwarded with the transmit bus
   * - VSS, VDD
     - supply pads
     -
   * - ``tx_j1[3:0]``
     - ``sg13g2_IOPadOut16mA``
     - 8 pF
   * - IOVSS, IOVDD
     - supply pads
     -
   * - ``tx_data[15:0]``
     - ``sg13g2_IOPadOut16mA``
     - 8 pF, also the scan outputs under ``test_mode``

.. list-table:: North edge, west to east (5 pads)
   :header-rows: 1

   * - pad
     - cell
     - board
   * - ``spi_sck``
     - ``sg13g2_IOPadIn``
     - SPI clock, at most 10 MHz
   * - ``clk``
     - ``sg13g2_IOPadIn``
     - 115 MHz core clock
   * - ``spi_cs_n``, ``spi_mosi``
     - ``sg13g2_IOPadIn``
     -
   * - ``spi_miso``
     - ``sg13g2_IOPadTriOut16mA``
     - 5 pF board load assumed, high impedance while ``spi_cs_n`` is high

.. list-table:: South edge, west to east (3 pads)
   :header-rows: 1

   * - pad
     - cell
     - board
   * - ``rst_n``
     - ``sg13g2_IOPadIn``
     - chip reset, active low
   * - ``scan_en``, ``test_mode``
     - ``sg13g2_IOPadIn``
     - tie low on the card

Core supply enters only through the four VDD and four VSS pads at mid-length of the west and east edges, so
the board must feed all eight. Pad supply pads are spread along both long edges.

Interface timing
----------------

.. list-table::
   :header-rows: 1

   * - pins
     - reference
     - budget
   * - ``rx_data``, ``rx_j0``
     - ``rx_clk`` at its pin
     - input delay 1.0 ns minimum, 5.8 ns maximum
   * - ``tx_data``, ``tx_spe``, ``tx_j1``
     - ``tx_clk_out`` at its pin
     - output delay 6.4 ns, 8 pF
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - ``clk`` at its pin
     - input delay 3.5 ns
   * - ``spi_miso``
     - ``clk`` at its pin
     - output delay 3.1 ns, 5 pF

The SPI pins are sampled by ``clk``, so SCK may be at most 10 MHz, with at least 5 core cycles in each SCK
phase. ``rx_clk`` and ``tx_clk`` must be locked in frequency to each other. Their phase is free.

Clocks and resets
-----------------

``clk``, ``rx_clk`` and ``tx_clk`` are asynchronous to each other. ``rst_n`` is asynchronous on assertion and
must be low for at least 3 cycles of the slowest running clock. After ``rst_n`` rises the chip clears its
memories for about 512 core cycles. SPI register accesses work during that time, and memory windows answer
with ``WINDOW_BUSY``. Software then writes the slot map, the group masks and the expected traces.

If ``rx_clk`` or ``tx_clk`` stops, the chip holds that domain in reset and releases it by itself when the
clock returns.

Test pins
---------

``test_mode`` high selects scan: ``rx_data[15:0]`` feed the 16 scan chains, ``tx_data[15:0]`` carry their
outputs, and ``rst_n`` drives every flop's reset directly. ``scan_en`` high shifts. In shift mode all three
clock pins run at up to 25 MHz. On the card both pins are tied low.
