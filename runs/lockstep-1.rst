================================================================
lockstep-1: the command receiver's surviving mutant at the ports
================================================================

Sign-off's mutant check leaves one mutant of the control draw uncaught by the
control and repair benches (number 96)::

    96,control,survived,,"rtl/dpd_command_receiver.sv:85: 'state == IDLE && request_sync' stuck at 1
    as the condition of 'if (state == IDLE && request_sync) begin', in the logic of
    u_ctrl.u_receiver.command_address"

With it the receiver's ``command_address`` follows the sender's held
``cmd_address`` in every clk_qtr cycle instead of loading only when the
synchronized request rises in IDLE. Sign-off's proof from free inputs did
not decide it within its time, so it stays a survivor.

The probe tests/probes/mutant_lockstep builds each bench in Verilator with a
second copy of the RTL beside ``dut``: every module renamed, the mutant
applied, the same inputs. It compares all 11 output ports of the two copies
a quarter period after every edge of clk_dpd and of hclk, valid or not, and
counts the samples in which the receiver's command fields differ, split by
the receiver's state.

Command, on the RTL of commit 3a78aec (Verilator 5.046, cores 8 to 14)::

    tests/probes/mutant_lockstep/run.sh command_address
    LOCKSTEP_BENCHES=ctrl tests/probes/mutant_lockstep/run.sh reply_data

Results
=======

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs
     - Samples compared
     - Samples with a port difference
     - Receiver fields differ (IDLE / other states)
     - Exit
   * - ``command_address`` (mutant 96)
     - 26 (control 8, repair 9, main 9)
     - 10,223,747
     - 0
     - 1,468,290 / 0
     - 0
   * - ``reply_data`` (the reply register loads in every cycle)
     - 8 (control)
     - every run has differences
     - first at 4,704.75 ns on ``ahb_hrdata`` (0x80 against 0x0)
     - not applicable
     - 2

Every run of ``dut`` ended in BENCH PASS. The mutant acts in every run, but
only while the receiver is in IDLE, where ``command_address`` reaches the
capture macros' address pins with their enable low, the configuration read
mux whose word is not loaded as a reply, and the loader's start fields
without ``loader_start``. Both copies leave IDLE on the same edge and load
the same held fields there, and the sender holds them until the acknowledge
has fallen. After ``hresetn`` the host sequencer waits for the acknowledge
to be low before its first command, and the receiver's longest command ends
well before that with the clocks running as the interface specification
(section Resets) requires. So no port shows this mutant under stimulus that
follows the specification, and we added no bench test for it: none can
catch it there.

The ``reply_data`` copy is the probe's bad input, and it fails as it must.
The copy with no mutant (``none``) gave no difference in 26 runs. The script
exits with status 1 on a missing tool, a bench that does not build, a run
that does not end in BENCH PASS or leaves no summary line, and a mutant
whose patch does not change exactly one line.

Not shown
=========

This is simulation over the benches' stimulus, not a proof: Verilator is
two-state and models no metastability. Stopping clk_dpd while hclk runs, or
running it far slower than hclk, is outside the specification and was not
tried; there a command that the receiver still executes after ``hresetn``
could meet the sequencer's first command. A second mutant of the same kind
(``command_write`` loading in every cycle) also shows at no port in the 26
runs.
