Floor merge read differently by Yosys
=====================================

The first run of sign-off's mutant check failed before any mutant was
applied, because the bench did not pass on the RTL as Yosys reads it::

    ERROR mutants  0 of 1 items passed, 257 s
      error run: with no mutant on, run test=workload,seed=1 of tb_stockerau_avg
      does not pass on the RTL as Yosys reads it: BENCH FAIL with 2729 errors,
      after: ERROR cycle 20731: output beat 0 of the position closed at 19645:
      got ffff8000fc77ffff8000f77f, expected ffff8000fc76ffff8000f77d

The same bench passed on Verilator's reading of the RTL. Each unit was then
read by Yosys (``read_slang``, ``proc``, ``write_verilog``) and run in its own
unit testbench. Only the noise mask failed: floor-table reads returned the
lowest byte of each written word and zeros above it. The byte merge of the
floor table's read-modify-write assigned a variable-offset part-select in a
loop (``merge_word[{addr, 5'd0} + 7'(8 * k) +: 8] = ...``), and Yosys kept
the write of the first byte only. Synthesis reads the RTL the same way, so
the netlist would have carried the fault.

The merge was rewritten with constant part-selects. The noise mask's unit
testbench then passed on the Yosys reading, and the next sign-off run passed
coverage (3 of 3) and mutants (2 of 2) with 8 survivors.
