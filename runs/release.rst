========
Releases
========

Release 2.1
===========

Release 2.1 is release 2.0 with the stall stop and the two port mends
patched in as a functional ECO (:doc:`eco_stall`). **It is not signed off
and not released**: equiv stays open on its 'tool:' row. The eighth build of
its ECO stage was made by ``make signoff`` from an empty build folder
(:doc:`eco_stall`, Eighth build), on release 2.0's final database rebuilt in
the same run (SHA-256 352df2749026304c, as signed off). Its last whole
signoff run of level ``gpc_stall`` (``make VARIANT=stall
BUILD=build/gpc_stall SIGNOFF_CORES=10 signoff-level`` from commit 0227347)
gave::

    SIGNOFF OPEN gpc_stall (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

``signoff run --release`` admits nothing open, so it was not run for the
variant.

Hand-off
--------

``make VARIANT=stall BUILD=build/gpc_stall handoff handoff-check`` wrote
build/gpc_stall/handoff/ from the eighth build at commit 0227347 (clean), and
its read-back passed. The manifest, with the first 16 digits of each
SHA-256::

    file                           bytes  sha256
    gpc.gds                     182701442  003d028cec8fa58a
    gpc.lef                         54845  730514361856766a
    gpc.v                        12427736  900b492656afdc00
    gpc_func.sdc                   142366  6cfe25cc04eb539b
    gpc_shift.sdc                  150003  47a387cc2be26af6
    gpc_SS.lib                     252592  1cce8055f2abb91a
    gpc_SS.spef                 173403651  8c766555d7c0de3d
    gpc_TT.lib                     252571  4d77df661c64340f
    gpc_TT.spef                 173403651  8c766555d7c0de3d
    gpc_FF.lib                     252307  44e5ed95fe537b6d
    gpc_FF.spef                 173403651  8c766555d7c0de3d
    bank_to_engine.txt               5428  c0e4a70ee9ab6562

The final database has SHA-256 1f9bfe94bcbd2341... The LEF is byte for byte
release 2.0's, since the ECO keeps the outline, the pins and the
obstructions. The read-back's own timing at SS reads setup +6.7 ps and hold
+20.2 ps with the variant's SPEF. The bank-to-engine report's worst cycle is
3 at +124.5 ps (release 2.0: cycle 4 at +137.1 ps). This hand-off is of a
block that is not signed off, and it is not a release.

Release 2.0
===========

Release 2.0 is the block of the sign-off run (:doc:`closure`, Sign-off run):
``make signoff`` in a clean clone of commit 6902831, with the pending list
of commit 9bad6b6. **It is signed off**: the clone's whole signoff run
gave::

    SIGNOFF PASS gpc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff`` from an empty build folder in the main checkout (started at
commit 38c83f3, :doc:`eco_stall`, Eighth build) rebuilt it byte for byte
(final database SHA-256 352df2749026304c) and its whole signoff run gave::

    SIGNOFF PASS gpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/gpc.toml -j 4 --release`` from the main checkout
at commit 9bad6b6, on the same build, gave::

    SIGNOFF PASS gpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off
--------

``make handoff handoff-check``, run from the main checkout at commit 1d18e99
(clean) against the sign-off run's build, wrote build/gpc/handoff/. The
manifest, with the first 16 digits of each SHA-256::

    file                          bytes  sha256
    gpc.gds                   175980804  2c14588e54e44be3
    gpc.lef                       54845  730514361856766a
    gpc.v                      12102934  c294a0030c966c84
    gpc_func.sdc                 143030  8f940410f321f8eb
    gpc_shift.sdc                146019  7235334d9f84e2cf
    gpc_SS.lib                   251595  2596c9140f4c696d
    gpc_SS.spef               161457943  8fe35f7d45cfd5a9
    gpc_TT.lib                   251570  8c60befc1f0bb859
    gpc_TT.spef               161457943  8fe35f7d45cfd5a9
    gpc_FF.lib                   251313  d2a19cf3aedeab30
    gpc_FF.spef               161457943  8fe35f7d45cfd5a9
    bank_to_engine.txt             5481  1265817d416c333b

The database of the run has SHA-256 352df2749026304c... (build/gpc/final/gpc_final.odb).
The read-back (readback.txt in the same folder)::

    Read-back of build/gpc/handoff
    2026-12-27 00:58 UTC, commit 1d18e99

    PASS manifest
        Manifest: 12 files, commit 1d18e99c1dda4853e0b926de51ebf8552b8a0aac (clean), database build/gpc/final/gpc_final.odb
    PASS abstract
        Macro gpc: class BLOCK, size 199.260 x 278.910 um
        Netlist: 17 ports in the header of module gpc, 333 bits
        Pins: 333 signal pins for 333 netlist ports
        Side west: 199 pins on M4, from 103.872 to 141.888 um along the edge
        Side east: 101 pins on M4, from 136.896 to 156.096 um along the edge
        Side south: 33 pins on M5, from 37.632 to 154.752 um along the edge
        Obstructions over the core: M1, M2, M3, M4, M5, M6, M7, M8, M9, on M1 0.000 0.000 199.260 276.773 um
        Supply VDD: 9 shapes on M9
        Supply VSS: 9 shapes on M9
    PASS constraints_func
        Constraints build/gpc/handoff/gpc_func.sdc with build/gpc/handoff/gpc.v
        Commands: current_design 1, set_units 1, create_clock 1, set_clock_uncertainty 2, set_propagated_clock 1, set_input_delay 432, set_output_delay 232, set_load 116, set_driving_cell 217, set_case_analysis 1, set_timing_derate 4
        Clock clk: period 893.0 ps, propagated
        Budgets: 216 inputs and 116 outputs besides clk, 0 without one, held constant: scan_en
        Timing at SS with gpc_SS.spef: setup worst slack 4.5 ps, hold worst slack 17.7 ps
    PASS constraints_shift
        Constraints build/gpc/handoff/gpc_shift.sdc with build/gpc/handoff/gpc.v
        Commands: current_design 1, set_units 1, create_clock 1, set_clock_uncertainty 2, set_propagated_clock 1, set_input_delay 432, set_output_delay 232, set_load 116, set_driving_cell 217, set_case_analysis 1, set_timing_derate 4
        Clock clk: period 5000.0 ps, propagated
        Budgets: 216 inputs and 116 outputs besides clk, 0 without one, held constant: scan_en
    NOTE gpc_TT.spef is the same file as gpc_SS.spef and was not read again
    NOTE gpc_FF.spef is the same file as gpc_SS.spef and was not read again
    PASS liberty_opensta
        Netlist: 333 ports, 330 with a budget that needs an arc, none needed at: scan_en {cpl_data[16] (tied to 0)}
        gpc_ss: 333 signal pins, supplies VSS (input pin), VDD (input pin), arcs hold 215, setup 215, Reg Clk to Q 115, clock tree path at clk (rise/fall, ps) max 296.4/318.9, min 188.2/202.6
        gpc_tt: 333 signal pins, supplies VSS (input pin), VDD (input pin), arcs hold 215, setup 215, Reg Clk to Q 115, clock tree path at clk (rise/fall, ps) max 244.8/263.5, min 153.7/167.3
        gpc_ff: 333 signal pins, supplies VSS (input pin), VDD (input pin), arcs hold 215, setup 215, Reg Clk to Q 115, clock tree path at clk (rise/fall, ps) max 220.0/236.3, min 135.2/147.8
    PASS liberty_yosys
        Yosys: gpc_SS.lib gives module gpc with 19 port wires
        Yosys: gpc_TT.lib gives module gpc with 19 port wires
        Yosys: gpc_FF.lib gives module gpc with 19 port wires
    PASS gds
        GDS: 198 cells, top cells gpc, database unit 0.00025 um
        Outline: GDS 0.000 0.000 199.260 278.910 um, LEF 0.000 0.000 199.260 278.910 um
    PASS bank_to_engine
        Bank-to-engine cycles at SS on build/gpc/final/gpc_final.odb with build/gpc/final/gpc_final.spef
        worst  cycle 4                                      137.1   663.5   604.8    58.8   8.9%   263.3  39.7%  u_network.g_row_first[0].neighbor_q[0]$_DFF_P_/QN -> u_engine_0.in_key_q[320]$_DFF_P_/D

    Not read back: the GDS beyond its cells and outline, whose DRC and LVS are signoff's, the netlist's function, and
    the models' delays against the block's own timing.

What the hand-off leaves to the top is in the integration notes (Sign-off).

Release 1.0
===========

Release 1.0 is the block of the closure run (:doc:`closure`): ``make
signoff`` in a clean clone of commit 377738d, with the ECO changes of commits
9885854 and 14ad9ed and the pending list of commit 965133d. **It is not
signed off.** Its whole signoff run gave::

    SIGNOFF FAIL gpc (not signed off): 24 passed; failed: routing, drc; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

With its misses listed in signoff/pending (README, Release 1.0), a second
whole run gave::

    SIGNOFF OPEN gpc (not signed off): 24 passed; open: routing, drc, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

No ``signoff run --release`` was made, since its bars admit nothing open.

Hand-off
--------

``make handoff handoff-check``, run from the main checkout (commit 965133d
with the records of this release still uncommitted, so the manifest says
dirty) against the closure run's build, wrote build/gpc/handoff/. The
manifest, with the first 16 digits of each SHA-256::

    file                        bytes  sha256
    gpc.gds                 175923156  8ca252fa630b2324
    gpc.lef                     54845  730514361856766a
    gpc.v                    12101928  f3983bd62d448d29
    gpc_func.sdc               142366  1f164dfb472dbdfc
    gpc_shift.sdc              141371  896145146c253e89
    gpc_SS.lib                 251599  5e6055524ea55e18
    gpc_SS.spef             161353286  5b863a10da397d87
    gpc_TT.lib                 251568  817e4b367d9c29b0
    gpc_TT.spef             161353286  5b863a10da397d87
    gpc_FF.lib                 251313  a04bf5d99f858f5d
    gpc_FF.spef             161353286  5b863a10da397d87
    bank_to_engine.txt           5481  88ad3c118b649cbb

The database of the run has SHA-256 79d40c8fe9d71fc4... (build/gpc/final/gpc_final.odb).
The read-back (readback.txt in the same folder)::

    Read-back of build/gpc/handoff
    2026-12-26 10:09 UTC, commit 965133d
    
    PASS manifest
        Manifest: 12 files, commit 965133dd4b27d5b5d4038ab6fe513adba8e27525 (dirty), database build/gpc/final/gpc_final.odb
    PASS abstract
        Macro gpc: class BLOCK, size 199.260 x 278.910 um
        Netlist: 17 ports in the header of module gpc, 333 bits
        Pins: 333 signal pins for 333 netlist ports
        Side west: 199 pins on M4, from 103.872 to 141.888 um along the edge
        Side east: 101 pins on M4, from 136.896 to 156.096 um along the edge
        Side south: 33 pins on M5, from 37.632 to 154.752 um along the edge
        Obstructions over the core: M1, M2, M3, M4, M5, M6, M7, M8, M9, on M1 0.000 0.000 199.260 276.773 um
        Supply VDD: 9 shapes on M9
        Supply VSS: 9 shapes on M9
    PASS constraints_func
        Constraints build/gpc/handoff/gpc_func.sdc with build/gpc/handoff/gpc.v
        Commands: current_design 1, set_units 1, create_clock 1, set_clock_uncertainty 2, set_propagated_clock 1, set_input_delay 432, set_output_delay 232, set_load 116, set_driving_cell 217, set_case_analysis 1, set_timing_derate 4
        Clock clk: period 893.0 ps, propagated
        Budgets: 216 inputs and 116 outputs besides clk, 0 without one, held constant: scan_en
        Timing at SS with gpc_SS.spef: setup worst slack 4.2 ps, hold worst slack 19.8 ps
    PASS constraints_shift
        Constraints build/gpc/handoff/gpc_shift.sdc with build/gpc/handoff/gpc.v
        Commands: current_design 1, set_units 1, create_clock 1, set_clock_uncertainty 2, set_propagated_clock 1, set_input_delay 432, set_output_delay 232, set_load 116, set_driving_cell 217, set_case_analysis 1, set_timing_derate 4
        Clock clk: period 5000.0 ps, propagated
        Budgets: 216 inputs and 116 outputs besides clk, 0 without one, held constant: scan_en
    NOTE gpc_TT.spef is the same file as gpc_SS.spef and was not read again
    NOTE gpc_FF.spef is the same file as gpc_SS.spef and was not read again
    PASS liberty_opensta
        Netlist: 333 ports, 330 with a budget that needs an arc, none needed at: scan_en {cpl_data[16] (tied to 0)}
        gpc_ss: 333 signal pins, supplies VSS (input pin), VDD (input pin), arcs hold 215, setup 215, Reg Clk to Q 115, clock tree path at clk (rise/fall, ps) max 297.3/319.9, min 188.3/202.7
        gpc_tt: 333 signal pins, supplies VSS (input pin), VDD (input pin), arcs hold 215, setup 215, Reg Clk to Q 115, clock tree path at clk (rise/fall, ps) max 245.6/264.5, min 153.8/167.4
        gpc_ff: 333 signal pins, supplies VSS (input pin), VDD (input pin), arcs hold 215, setup 215, Reg Clk to Q 115, clock tree path at clk (rise/fall, ps) max 220.8/237.3, min 135.2/147.8
    PASS liberty_yosys
        Yosys: gpc_SS.lib gives module gpc with 19 port wires
        Yosys: gpc_TT.lib gives module gpc with 19 port wires
        Yosys: gpc_FF.lib gives module gpc with 19 port wires
    PASS gds
        GDS: 197 cells, top cells gpc, database unit 0.00025 um
        Outline: GDS 0.000 0.000 199.260 278.910 um, LEF 0.000 0.000 199.260 278.910 um
    PASS bank_to_engine
        Bank-to-engine cycles at SS on build/gpc/final/gpc_final.odb with build/gpc/final/gpc_final.spef
        worst  cycle 4                                      136.0   663.5   604.8    58.8   8.9%   263.3  39.7%  u_network.g_row_first[0].neighbor_q[0]$_DFF_P_/QN -> u_engine_0.in_key_q[320]$_DFF_P_/D
    
    Not read back: the GDS beyond its cells and outline, whose DRC and LVS are signoff's, the netlist's function, and
    the models' delays against the block's own timing.
