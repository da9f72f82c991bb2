=====================================================
top_mutants_1: first mutant runs of the top's bench
=====================================================

The first ``signoff run signoff/l15_top.toml --only lock,design,bench,mutants`` (commit bebd6e1) passed
the bench but stopped before drawing any mutant, because the bench failed on the RTL as Yosys reads it:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 153 s
           error run: with no mutant on, run test=resets of l15_tb does not pass on the RTL as Yosys
           reads it: BENCH FAIL: 21 errors, after: ERROR cycle 295: invalidate of 0000040062a
           acknowledged while unit 1 holds the line

Replacing one module at a time by its Yosys reading showed that only ``l15_tag_pipeline`` failed. Its
read_slang and read_verilog readings prove equal in Yosys (3,417 of 3,417 signals), so neither reader
is at fault and the RTL means what it says. The statement was the tag row write
``write_row[s2_way*64 +: 44] = ...``, which Yosys writes back as a part-select at a negative offset, and
Verilator 5.046 simulates a negative offset wrongly: a ten-line module with the same statement fails
in Verilator and passes in Icarus. We rewrote the statement as a loop over the four ways with constant
offsets (commit b88a240), which Yosys proves equal to the old form.

The second run, on commit b88a240 with six cores, took 11 minutes and passed both bars:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 665 s
           note: all: set aside by rule, without proof, and redrawn: 20.

It left seven survivors: three in the SECDED encoder, decoder and corrector of single ways, the
settings register's clock-gate enable, a fill-buffer beat flag after allocation, the way sweep's way
index bit 1, and the droop boundary register of bank 1. Each got a stronger bench test (droop in every
bank, way masks on ways 2 and 3, single-bit errors in every way and field, back-to-back fill-entry
reuse, the captured generator settings). Those tests pass on the RTL, but no mutant run has been made
with them yet, so it is not shown that they catch these mutants.
