Gate-level failure with the two-segment trunk
=============================================

The two-segment clock trunk of run record *Clock insertion* brought ``clk_core`` to 313.3 ps, but the
routed netlist built with it failed every gate-level run of sign-off (writes never accepted) and
the trunk was taken back. The failure came back on the layout of commit 8db6d7b with the same trunk
settings, and this time the synthesized netlist failed as well, so the trunk was not its cause.

Every run stopped the same way:

.. code-block:: text

   ERROR edge 4026: write to 0020 not accepted
   ERROR edge 4027: awvalid dropped before awready
   NOTE 0 roads, 0 records checked (0 entries), 0 lost to resets, 0 hit beats

Cause
-----

The failing run was repeated from its command file with a probe bound into the flattened
synthesized netlist, printing the control-side registers and the gates in front of them after
every core edge. The reset synchronizers, ``phase_q``, ``core_running`` and the control clock gate
all behaved as the specification gives, and the first read of the run was answered. At the first
write, ``axi_awvalid`` and ``axi_wvalid`` were both high at the pins, and the slave's
``request_valid``, ``axi_bvalid``, ``axi_rvalid`` and address ready registers were low, yet
``take_write`` stayed low. The first register that differed from the RTL run was
``u_axi_slave.axi_awready``, which never rose.

.. code-block:: text

   DBG e24 g13 sync=1 run=1 awready_q=0 awvalid=1 wvalid=1 arvalid=0 bvalid=0 rvalid=0
       request_valid=0 take_write=0 n64274=1 p332=1 p350=1

Net ``n64274`` is a single gate, the NAND of the two pin nets ``p332`` (``axi_awvalid``) and
``p350`` (``axi_wvalid``), so it should have read 0. The C++ that the gate-level simulator generated
computed that gate only in its start-up settle code and in no region that runs after time zero. The
bench's sequences are tasks of a class, and they wrote the port variables directly. A gate fed
only by such variables was never scheduled again, whereas gates that also read a register were
recomputed at that register's clock edge. Whether a netlist holds such a gate depends on how
synthesis and repair group the logic, which is why earlier netlists passed and these two did not.
The RTL run was not affected, since there the same term sits inside the slave's clocked process.
The simulator's optimizer was not the cause: with its dataflow optimization turned off the gate
was still computed only at start.

Fix
---

The bench now drives the block's input pins from copies written by a module process (commit
cb82f58). The class tasks still write the port variables, and the process copies every input to
its pin at each change, in the same time step, so no timing of the stimulus moved. With it the
synthesized netlist of the same layout passed the workload and registers runs in the gate-level
build, and the RTL bench passed its 11 runs.

Nothing in the clock script or the design was changed for this failure. The crossing change of
commit 6a1f921, which keeps the core's request and response flops from changing at control edges,
stays: it removes a dependence on clock path depth that a zero-delay run could otherwise show, but
it was not the cause of this failure.

Results
-------

Sign-off's gate-level check on the synthesized and routed netlists of the layout with the
two-segment trunk is in run record *Clock closure*.
