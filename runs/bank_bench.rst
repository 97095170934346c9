Bank testbench: a read return after reset
=========================================

With the bank's read request register set by reset instead of cleared (``rtl/rob_bank.sv``, the reset branch of
``rd_valid_q``), the data SRAMs read ``rd_row`` on every reset edge, and the last of those reads comes out on
``rd_data`` on the second edge after the bank leaves reset. Every run of the top's testbench passes on that bank, and so
does CI. No output of the top can show it. The release partition loads the OR of the four returns only on the cycle
that its own read returns (its read data register is clock gated by the return pipeline), and that pipeline is reset
on the same edge as the banks, so no read is in flight when the stray row arrives.

The change is seen at the bank's own ports, so the bank now has a testbench of its own, ``tb/rob_bank_tb.sv``,
written from Manganite-ROB interface and the specification's Bank merge pipeline. Its run ``test=read_return`` judges
``rd_data``, the events and ``wr_credit`` on every cycle. On the RTL (``make bank-bench``, Verilator)::

    BENCH INFO read_return: 489 edges, 90 initializations, 222 writes, 48 drops, 82 completions
    BENCH INFO read_return: 84 reads, 2 resets, 58 same-row merges in consecutive cycles
    BENCH INFO read_return: 20 drops behind a completion, 67 held queue heads, queue peak 6 of 6
    BENCH PASS

On the bank patched with ``tests/cases/bank_read_valid_reset_high.patch`` (``make bank-bench-bad``) it fails at the
power-up reset::

    BENCH FAIL edge 9: rd_data is nonzero with no read returning (field 0 codeword 392a59, handle c9c7fc83;
    rd_valid 0, rd_row 93, rst_n 1)

Sign-off at ``rob_bank`` lists the bench as a second bench, which coverage and mutants count, and the patch as a
``[[fault]]`` whose command is ``make bank-bench``.

====================================================== ===================================================
Run                                                    Result
====================================================== ===================================================
``--only lock,design,bench,coverage,mutants``          PASS, coverage 100% lines and branches, mutants 30 of
                                                       30 and 20 of 20 (local CI at 7526221, 18 of 18)
``--only faults``                                      PASS, 1 of 1 (the bench fails on the patched copy)
Whole run at 7526221                                   SIGNOFF PASS, 29 passed with ``faults``, setup
                                                       +5.5 ps at SS, hold +2.2 ps at FF, 50.245 mW, the
                                                       recorded figures (``record`` passes), on the bank
                                                       rebuilt from an empty build folder by the flow
====================================================== ===================================================

Not run: the bank testbench on the bank's netlists, because sign-off's ``gatesim`` runs the top's testbench only. The
bench cannot set parameters, so it runs the bank at ``QUEUE_DEPTH`` 6. The read request register and the read path do
not pass through the write queue, so the queue's depth does not change what the bench sees of this fault.
