RTL comparison of the synthesized partition
===========================================

signoff's ``rtl`` check compares the final netlist with the RTL register by
register. On the routed partition of commit 944f7e7 it reported 4 outputs and
5,551 registers different. We ran it on the synthesized netlist of the
frozen RTL alone (``--only rtl``, with ``files.odb`` pointing at
``1_synth.odb`` in a scratch configuration), which failed the same way::

  fail outputs: 3 of 315 outputs differ from the RTL: lb_enc_eol[0], lb_enc_eol[1], rb_enc_pop[0]
  fail registers: 5535 of 17878 registers' next states differ from the RTL
  note: 720 registers of the RTL have no partner
  note: 135 registers of the final netlist have no partner: _201051_, ...

So the difference lies between the RTL and synthesis. Running Yosys step by
step on the canonicalized RTLIL showed four passes that leave registers the
check cannot pair:

- ``memory_dff`` folded the address registers of 32 small arrays into their
  read ports, and ``memory_map`` rebuilt them as unnamed copies (21 flops
  after merging). One of them holds ``u_lb.push_read``, which selects
  ``lb_eol``.
- An array of three 2-bit registers (``u_out_merge.pop_delay``) was widened
  into one 8-bit word, so its bits changed names. It drives ``rb_enc_pop``.
- The FSM pass recoded ``u_dec.u_recon.b_pixel_number`` (codes 00, 01, 10,
  no reset) to one-hot. 1,728 of the 1,735 differing bits load on it.
- ``opt_merge`` merged about 590 equal registers, and a flop with a constant
  input and no reset was folded to a constant.

The rest of the unpaired registers read one of these. None of it changes
behaviour from reset: a random simulation of 200,000 cycles of
``rcu_enc_lb`` and ``rcu_dec_recon``, RTL against the synthesized unit, gave
no mismatch with every output active.

Synthesis now maps arrays to flops first, keeps every flop (so that equal
ones are not merged), runs the coarse and fine steps with ``-keepdc`` and
without FSM recoding (commit 6059417). On the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - synthesis
     - rtl check
     - cells
     - area (um2)
   * - commit e495ce9
     - 3 outputs and 5,535 registers differ
     - 113,420
     - 14,389
   * - commit 6059417
     - pass, 5 of 5 items, 112 s
     - 116,769
     - 14,834

About 600 of the added cells are flops that the RTL itself holds twice (for
example ``u_parse.phase`` equals ``start_delay[5:1]``, and both engines'
``u_setup`` compute the same values). The partition's floorplan is sized for
15,035 um2 of cells after the scan swap, so the new netlist lands on the same
164.16 um die at about 59% utilization.

The physical runs of ``runs/port_frozen.rst`` and the top runs of this stage
started from the synthesis of commit e495ce9, before the change, so their
``rtl`` check still fails; both levels take the new synthesis at their next
rebuild.

Placement with the new synthesis
--------------------------------

The CI run of the partition through global placement (clean clone of commit
eeca312) placed the new netlist legally (``check_place`` func and scan, 0
failures), but the floorplan check refused the link crossing, whose centre
had moved to 0.32 of the height against the south quarter::

  FAIL u_link_cdc.* has its centre at (0.58, 0.32), the target is x 0.25 0.75 and y 0.00 0.25

The partition floorplan now holds the crossing's 631 cells in an inclusive
region over the south 28% of the core (commit 14e1616). Global placement of
the same clone with that change gave a centre at 0.23 of the height and
``check_floorplan: 0 failures``. The margin to the target is small.
