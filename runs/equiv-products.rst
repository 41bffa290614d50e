Product registers proved on the final netlists
==============================================

The correlator multiplies the upper eight bits of each rotated sample by its 9-bit reference
(``product_ii``, ``product_qq``, ``product_qi`` and ``product_iq``, 17 bits each), and the ramp
multiplies the 16-bit slope by the 12-bit subcarrier index and keeps bits 23 to 8 (``product``).
The sign-off's RTL comparison of the release run (commit b67c322) proves every other register's
next state but leaves the middle bits of these products to 64 random runs of 20,000 cycles:

  11029 of 11080 registers' next states proved equal to the RTL
  not a full proof: 51 of 33738 compare points rest on 20000 random cycles
  (u_correlator.product_ii[10], u_correlator.product_ii[11], u_correlator.product_ii[12] and 48 more)

and 52 of 34449 in the patched partition, which adds ``product_qi[6]``. We proved these
registers with the equivalence tool on the final netlists themselves (``make equiv-products``).

How they were proved
--------------------

A proof of the whole final netlist against the RTL passes, but it does not decide the product
registers one by one. With the partition's own job (registers free, an x of the RTL taken as any
value, ``scan_en`` held low) the tool proves both final netlists equal to their RTL at 676
compare points (202 outputs, 300 macro pins and 174 register inputs), in 13 to 15 s of a 600 s
budget. A product bit that is wrong does show there, through the accumulator's SRAM writes, but
the claim is about the ports and macro pins. A proof with the registers paired one to one gives
no answer. The tool takes an x of the RTL as any value only with free registers and refuses that
job, and with x kept strict it stops after 17 s (exit 2), because 197 registers of the RTL have
no partner in the netlist.

So each product is proved on its own. A script takes the cells between the registers that feed
the products and the D pins of the 84 product register bits out of the final netlist, as a
module with one input for each cut bit, and the tool proves that module register by register
against ``tests/equiv/products.sv``, which writes the five products as the RTL does. The cuts
are the CORDIC's ``result_x[15:8]``, ``result_y[15:8]`` and the reference fields of
``side[15]`` for the correlator, and ``select_slope`` and ``select_index`` for the ramp. The
kit's scan flops have only a QN pin, so each cut goes through an inverter to give the
register's value. The script fails if the fan-in reaches any register or port other than the
cuts, or leaves a cut bit unread, so a cut at the wrong registers fails rather than passes. The
make target takes the netlists from ``build/dpa_panel/final`` and ``build/dpa_panel_eco/final``,
copies them into ``build/equiv_products`` first, and passes only on exit 0 with all 84 bits
compared. No answer, a time-out, a missing file or a crash fails it.

Results
-------

``make equiv-products`` ran in the working checkout (commit e68a4df with the files of this check
added, the partition's RTL that of the freeze) on four pinned threads. It ran with ``-o
eco-src`` because the bench patches in the checkout were being changed at the time, and the
partition's patched RTL in ``build/eco/src`` was compared with the release build's copy and is
the same. Both final netlists were byte for byte those of the release build of b67c322 (sha256
``27f92916...`` frozen, ``25413e4b...`` patched).

==================  ======================  ======================  ==================
Register            Sign-off, frozen        Sign-off, patched       Proved here, both
==================  ======================  ======================  ==================
``product_ii``      bits 6 to 14 random     bits 6 to 14 random     bits 0 to 16
``product_qq``      bits 6 to 14 random     bits 6 to 14 random     bits 0 to 16
``product_qi``      bits 7 to 14 random     bits 6 to 14 random     bits 0 to 16
``product_iq``      bits 6 to 14 random     bits 6 to 14 random     bits 0 to 16
ramp ``product``    bits 0 to 15 random     bits 0 to 15 random     bits 0 to 15
total               51 points random        52 points random        84 bits proved
==================  ======================  ======================  ==================

::

  PASS  equiv-products cones, dpa_panel (12 s)
        FIGURE 84 of 84 product register bits proved in 1.2 s (1029 cells of dpa_panel.v)
  PASS  equiv-products whole, dpa_panel (19 s)
        FIGURE dpa_panel.v equal to the RTL at 676 compare points in 13.9 s
  PASS  equiv-products cones, dpa_panel_eco (11 s)
        FIGURE 84 of 84 product register bits proved in 1.1 s (1029 cells of dpa_panel_eco.v)
  PASS  equiv-products whole, dpa_panel_eco (19 s)
        FIGURE dpa_panel_eco.v equal to the RTL at 676 compare points in 13.7 s

All 51 and 52 points are among the 84 bits, so none of them rests on random cycles in the
project's own proof. Each cone proof takes about a second (1,029 cells, the same in both
netlists, since the late change leaves the correlator and the ramp alone), and reading the
libraries takes most of its 12 s. The whole target took 2 min 19 s, and three earlier runs of
it gave the same verdicts. The same proofs on copies of the release build's netlists outside the
checkout gave the same figures.

Bad input
---------

The target first complements the gate that drives the D pin of ``product_ii[10]`` in a copy
of the frozen netlist, an XOR that becomes an XNOR, and runs both proofs on it. Both failed as
they must:

::

  changed _53395_ from XOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_R, the driver of u_correlator.product_ii[10] D
  CHECK FAIL NOT-EQUIVALENT (exit 1) after 1.0 s: the designs differ at product_ii[10] in frame 1
  CHECK FAIL NOT-EQUIVALENT (exit 1) after 57.5 s: the designs differ at
    u_accum.gen_sram[0].u_sram.u_macro.wd_in[13] in frame 153

The cone proof names the bit at once. The whole proof finds the fault 153 cycles deep at an
SRAM's write data. Three trials by hand failed as well: a reference with ``product_qi`` taken
from ``ref_q`` (difference at ``product_qi[0]``), a cut one bit off in ``side[15]`` (the script
stopped at the uncut register ``side[15][52]``), and the whole proof with a 2 s budget (no
answer, exit 2).

What still rests on simulation
------------------------------

The sign-off's comparison is unchanged. It still leaves the 51 and 52 points to its random
runs, and its report will keep that note, because the project's proof is a check beside it.

The cone proof takes the cut registers to hold the RTL's values. The sign-off proves their next
states, clocks and resets register by register, paired by name, and the clocks and resets of
the product registers as well, so with the cone proof the next state of every product register
is proved. Both proofs hold ``scan_en`` low, so the scan path of these registers rests on the
scan shift check, which simulates. The reference restates the five product lines of
``correlator.sv`` and ``ramp.sv`` by hand. A change to those lines will make the cone proof fail
until the reference follows, and the whole proof reads the RTL itself. The target is not part
of ``make test`` or ``make signoff``.
