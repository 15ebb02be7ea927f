==============================================
S1: first whole sign-off from a clean checkout
==============================================

S1 ran ``make signoff`` (which is synthesis, every layout stage to GDS, then
``signoff run signoff/sitges_trp.toml`` and the project's own checks) on a
fresh clone of commit 4533cbb, the flow of run L13 with the
keep-out and supply-pin fixes. Synthesis to GDS took about three minutes on
eight threads; the sign-off run 45 minutes, most of it DRC (2674 s with the extra rules).

Results by check:

==============  ==========  ===================================================
Check           Verdict     Figure or first failing line
==============  ==========  ===================================================
lock, design    pass
bench           pass        12 runs, bench_objects_per_kcycle 1000
coverage        pass        lines and branches above 90%
mutants         pass        26 of 30 (86.7%), 18 of 20 control (90%)
gatesim         pass        24 of 24 (synthesized and final netlist, three
                            random starts and all ones)
size            pass        45,602 synthesized cells with the macros
equiv           pass        final netlist equal to the synthesized one
rtl             pass        7 of 7; 301 of 23,271 points rest on 20,000
                            random cycles (the calendar's bit-mask pins)
structure       FAIL        10 unread inputs not listed (byte offsets of both
                            AXI addresses, protection types)
crossings       FAIL        3 reset crossings not listed (each reset into its
                            synchronizer, their AND into the handshake's)
placement       pass
macros, grid    pass
routing         pass        0 router violations, no opens or shorts
antenna         pass
power           pass
ir              pass        0.11% on VDD and on VSS (limit 3%), fed over the
                            TopMetal1 pin shapes
corners         pass
parasitics      pass
slack           pass        36 of 36, setup and hold in func and scan_shift at
                            the slow, typical and fast corners
clocks          pass
electrical      pass
sdc             pass
constrained     pass
exceptions      pass
lvs             pass        10 of 10 (the SRAM macro is the kit's black box)
drc             pass        3 of 3, no marker in the main or the extra rules
record          FAIL        no runs/signoff.csv yet
==============  ==========  ===================================================

Structure and crossings were configuration: the sign-off file now lists the
unread inputs with their reason and the three reset crossings, and a rerun of
``--only structure,crossings`` on S1's build passed both (7 of 7 and 5 of 5).
The hold miss of L13 (11.6 ps) did not recur in S1: its hold repair placed
the buffers differently, and every hold check passed.

Verdict: ``SIGNOFF FAIL`` with 27 checks passed and structure, crossings and
record failed; frozen, rebuilt, levels and faults not applicable. Main
figures::

    figures: bench_objects_per_kcycle=1000 synth_cells=45595 die_area_um2=2.6998e+06
             core_area_um2=2.627e+06 cell_area_um2=8.8822e+05 power_mw=59.777
             period_ns=7 setup_slack_ns=0.42389 hold_slack_ns=0.037812

=============================  ===========
Figure                         S1
=============================  ===========
setup, func, slow              +0.424 ns
hold, func, fast               +0.038 ns
setup, scan_shift, slow        +26.83 ns
hold, scan_shift, fast         +0.083 ns
placed cells                   54,732
utilization (placed)           59.5%
static IR drop                 0.11%
power, workload                59.8 mW
clock skew / latency           0.155 / 1.489 ns
port skew                      0.062 ns
clock slew (typical)           52 ps
router violations              0
lines / branches covered       99.7% / 97.9%
=============================  ===========

The project's own checks ran after the sign-off on the final netlist and DEF:

* scan shift simulation: all eight chains shift through in their length (976
  or 977 flops on each of chains 0 to 6, 145 on chain 7, 6,983 in all), and no
  macro enable was high or unknown while shifting;
* four-state reset check: every control output known from reset on (417
  samples);
* layout figures (placement wire estimate, no SPEF): starting utilization
  52.44% against the 54% target, core 2050.08 by 1281.42 um (1.600), clk at
  the port registers 0.995 to 1.093 ns (skew 0.098 ns) and at the macros
  0.954 to 1.045 ns (0.090 ns), axi_clk at the port registers 1.046 to
  1.070 ns (0.024 ns), the two trees 9 ps apart at their port registers;
  match loop +0.535 ns (``u_match.list_time[41]`` to ``u_match.m_fields[13]``)
  and the winner list's own loop +0.593 ns.

Open after S1: the record file (``runs/signoff.csv``), the starting
utilization (the outline was derived for depth 8), and the mutant survivors
listed in the bench record. The figures of the own layout script rest on the
placement's wire estimate, since the script was given no SPEF.
