Parasitics of the flow against sign-off
=======================================

Before
------

On the base of commit f5700f5 the flow's routed timing read 0.5 ns more setup slack than sign-off. Run route-6 is
that layout built again at commit 0804b80 (the same DEF to the byte as rebuild-4), and signoff-11 is sign-off's
partial run on it (``--only parasitics,slack``)::

    flow (timing_routed)   setup slow worst slack 1.108 ns at u_vector.u_buffer.data[135]$_DFF_P_/D
                           hold fast worst slack 0.047 ns at u_registers.read_address[8]$_DFFE_PP_/SCD
    signoff-11             figures: period_ns=7.8 setup_slack_ns=0.61244 hold_slack_ns=0.046637

The documents gave two causes. The README said that the platform's RC script takes 2 ohm for a via cut where the
technology LEF gives 20. The ECO notes said that the flow's extraction read 59 ps more setup slack than sign-off.

Diagnosis
---------

We timed route-6 again with the flow's extraction changed one item at a time, at 7.8 ns (``decomp`` runs, same
layout, same timer):

======================================================  ===========  ==========  ==========
Extraction                                              Setup slow   Hold slow   Hold fast
======================================================  ===========  ==========  ==========
Flow before: 2 ohm cuts, nominal capacitance            +1.108       +0.145      +0.047
20 ohm cuts, nominal capacitance                        +1.066       +0.183      +0.067
2 ohm cuts, capacitance +12% slow and -12% fast         +0.656       +0.193      +0.027
20 ohm cuts and the spread                              +0.611       +0.232      +0.068
The same, constraints read again after the extraction   +0.611       +0.193      +0.047
Sign-off (signoff-11)                                   +0.612       +0.195      +0.047
======================================================  ===========  ==========  ==========

- The cuts account for 42 ps of the setup gap, and the README overstated them.
- The capacitance spread accounts for 452 ps. The kit's rules are nominal, and sign-off reads the slow corner with
  12% more capacitance and the fast corner with 12% less, while the flow read nominal at both. The worst path, the
  vector port's gather into its response buffer, runs over long wires, so it moves most.
- The last 39 ps of hold came from the constraints. The port delays count from the register whose clock arrival is
  nearest the mean, and ``at_mean_arrival`` picks that register when the constraints are read. The flow read them before the
  extraction, with no wires, and picked another register than sign-off.
- The 59 ps of the ECO notes was read in the first ECO trials, on the layout of the RTL before the
  reference-context change, whose worst path was the read path of ``u_mvd48`` with little wire on it. It was not
  measured again here.

Fix
---

The flow now has its own wire and via values in ``flow/rc.tcl``, derived in ``doc/floorplan.rst`` (section
"Parasitics"): the kit's extraction rules, the LEF's cut resistance, the corners' capacitance spread, and per-layer
values for the estimates at placement, clock tree and global route, fitted to the kit's extraction of route-6 with
``flow/rc_fit.py``. The platform's script took up to six times the rules' wire resistance on Metal2 and Metal3 and
40% too little capacitance on Metal5. The constraints are read again after the extraction, and at global route
after the estimate, so that repair works from the same port delays as sign-off.

After
-----

========================================  ===========  ===========  ===========  ===========
Figure                                    route-6      signoff-11   rebuild-5    signoff-12
                                          (flow)       (sign-off)   (flow)       (sign-off)
========================================  ===========  ===========  ===========  ===========
Setup slack, slow, 7.8 ns                 +1.108       +0.612       +1.364       +1.393
Hold slack, slow                          +0.145       +0.195       +0.269       +0.269
Hold slack, fast                          +0.047       +0.047       +0.077       +0.077
Setup, flow less sign-off                 +0.496                    -0.029
Hold at fast, flow less sign-off          0.000                     0.000
========================================  ===========  ===========  ===========  ===========

rebuild-5 is the base of commit d435a4f with the new settings, and signoff-12 its whole sign-off run. The flow now
reads setup within 29 ps of sign-off and hold equal to it at both corners, inside the aims of 50 ps and 20 ps. Both
see the same worst setup path, from the port ``pair_valid`` into ``u_queue.arrival[8]``. The flow reads its data
arrival 29 ps later; the path drives 173 fF from ``rebuffer12760``, and the two extractions (the router's own in the
flow, OpenROAD's in sign-off) differ most on such nets. We did not trace it further.

The base flow does not resize the two drivers on the vector port's gather that the first ECO round had to resize
(an ``sg13g2_a22oi_1`` and an ``sg13g2_and4_1``). With the kit's values they still drive 77 fF and 81 fF with edges
of 1.03 ns and 0.53 ns at the slow corner, and the path into ``u_vector.u_buffer.data[135]`` is again the worst at
7.5 ns (+1.242 ns by sign-off, ECO round 0). At 7.8 ns it has +1.54 ns, and its edges are within the library's
limits, so no repair of the base has a reason to touch it. The change lies elsewhere: placement repair had judged
every wire with the platform's script, whose wire resistance was up to six times the rules', and the placed setup
slack with ideal clocks went from +0.111 ns to +0.955 ns at 7.8 ns.

Not checked
-----------

- The extraction of the flow and of sign-off were compared on two layouts only, route-6 and rebuild-5.
- The typical corner was not compared.
