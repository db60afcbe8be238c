Integration notes
=================

The chip carries four ports, each with one ``fcrsp_sched``. The block is hard,
flat and self-contained: it has its own clock trees, power grid up to M9 and
scan chains. These notes state what the chip must do around it.

Clocks and resets
-----------------

* ``clk`` is the 880 MHz core clock and ``pclk`` the 100 MHz APB clock. They
  are asynchronous, and the block times nothing between them beyond a bound of
  one core period on each crossing.
* Both resets are synchronized inside the block and act at clock edges, so
  each clock must run while its reset is asserted, for at least three of its
  cycles. A reset takes effect two edges after the pin falls.
* A core reset alone ends every exchange. The command receiver must treat it
  as the end of every open exchange and reopen none of them until
  ``cpl_ready`` and ``xo_ready`` are high again. The block returns no ID for an
  exchange that the reset ended.
* A core reset cuts a frame in progress with no ``mac_eof``. The MAC must
  discard a partial frame and treat the reset as the end of the link's
  buffer-to-buffer credit, recovering it by the link's own rules. After the
  reset the block's credit starts again from ``CREDIT_INIT``.
* An APB reset alone does not disturb traffic.
* The back-end must send no completion of an exchange after the block has
  returned the exchange's ID on ``xc_xid``. Once the ID is opened again, such
  a completion would be answered for the new exchange.

Software
--------

* After power-up, before the first exchange is opened, software writes
  ``CREDIT_INIT``, ``RSP_SEQ_ID`` and the context of every login that will be
  used. These values live in the login context macros and survive a core
  reset, after which the block reloads them by itself.
* Context words are written low half first, then high half. The high-half
  write commits the whole word.
* While the core is in reset every APB access completes with
  ``apb_pslverr``. Software can poll ``STATUS`` until bit 0 is set.

Port timing
-----------

The block's budgets at its pins, counted from the mean clock arrival at its
registers:

================================= ============================= =====================
Interface                         Ports                         Budget outside block
================================= ============================= =====================
MAC stream and R_RDY              ``mac_*``                     400 ps
Command receiver                  ``xo_*``, ``xc_*``            450 ps
Back-end completions              ``cpl_*``                     600 ps
APB                               ``apb_*``                     4 ns on ``pclk``
Scan                              ``scan_*``, ``test_mode``     40% of the period
================================= ============================= =====================

Every input is registered at its pin, and every output comes from a register,
except ``mac_ready`` and ``xc_ready``, which reach the output registers' load
enables through one gate level. Inputs are timed as driven by a
``BUFx4_ASAP7_75t_L`` and outputs into 5 fF.

Scan
----

The block has 16 scan chains, with inputs ``scan_in[15:0]`` and outputs
``scan_out[15:0]`` on the east edge. Every flop is on a chain, and no chain
mixes ``clk`` and ``pclk``. For shift, ``scan_en`` and ``test_mode`` are high,
``rst_n`` is held high and both clocks run at 100 MHz. With ``test_mode`` high the reset pins drive
the internal resets directly. In functional mode both are low and
``scan_out`` is low.

Power
-----

The block's supply pins are on M9. The block's static IR drop is judged with
feed points on its M9 straps where the chip's bumps land, with 1.5 mW assumed
in each SRAM macro. The chip's own drop down to those points adds to the
block's, so the chip-level budget must leave the block's share.

We assume the chip's bumps on a 43.2 um grid for each rail, which is every
second M9 strap of that rail. Over the block that gives two rows of ten bumps
for each rail:

====== ========================================== ==============
Rail   Feed points, x (um)                        y (um)
====== ========================================== ==============
VDD    30.96 + 43.2 k, k = 0 to 9                 30.96, 74.16
VSS    49.36 + 43.2 k, k = 0 to 9                 27.76, 70.96
====== ========================================== ==============

The sign-off configuration lists the same points. If the chip's bumps land
elsewhere, the drop must be judged again with their real positions.

Hand-off views
--------------

``make views`` writes the block's views from the final database into
``build/views`` (or the folder named by ``VIEWS_OUT``):

=========================== ====================================================
File                        Contents
=========================== ====================================================
``fcrsp_sched.gds``         Layout, the flow's final GDS
``fcrsp_sched.lef``         Abstract with pins and whole-outline blockages
``fcrsp_sched.v``           Netlist without physical-only cells
``fcrsp_sched.spef``        Parasitics extracted by OpenRCX
``fcrsp_sched_func.sdc``    Constraints of functional mode
``fcrsp_sched_shift.sdc``   Constraints of scan shift
``fcrsp_sched_slow.lib``    Timing model at SS, 0.63 V, 100 C
``fcrsp_sched_fast.lib``    Timing model at FF, 0.77 V, 0 C
``fcrsp_sched_typical.lib`` Timing model at TT, 0.70 V, 25 C
=========================== ====================================================

The target fails if any of these files is missing or empty. Its logs and the
constraints that the models were written with are kept in ``work/`` under the
output folder.

* The timing models are of functional mode only. Each is written by
  ``write_timing_model`` in an OpenROAD session that loads only its own
  corner's cell Liberty, because with several corners loaded the fast model
  takes the slow corner's clock-to-output delays.
* Clocks are propagated and their source latency is zero. The insertion delay
  of ``clk`` and ``pclk`` is in the clock pins' minimum and maximum clock-tree
  arcs. The models carry no port delays, derates or clock uncertainty, so the
  chip applies its own.
* The models are written with no driving cell on the inputs, because
  ``write_timing_model`` adds the clock port's driver to every arc. With the
  ``BUFx4_ASAP7_75t_L`` of the block's SDC, the clock-to-output delays grew by
  10 ps at FF and 24 ps at SS, and hold at the chip's receiving registers would
  read that much better than it is.
* The SRAM macros have a typical Liberty view only, which is loaded at every
  corner, so all three models are estimates.
* The SPEF comes from OpenRCX with the kit's single extraction corner. The same
  parasitics are used for every model.

For a trial on an earlier stage, ``VIEWS_DB`` names another database (and
``VIEWS_SPEF`` a SPEF, if there is one). The target then writes the models, the
abstract and the SDC only, without GDS, netlist or SPEF. Without a SPEF the
parasitics are estimated from the global routes (or from placement, before
global routing), and the log says that the models are estimates.

The target has run on the final database of r6 as it came from the router
(``make views FLOW_VARIANT=noeco``), with the OpenRCX SPEF, and wrote all nine
files in about four minutes. That database misses setup at SS (see the
README), so its models are not a signed-off hand-off.
