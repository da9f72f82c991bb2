================================
bank_synth_1: first synthesis
================================

The first synthesis of ``l15_bank`` from the bank RTL as it stood at 17:12, with ``FILL_ENTRIES`` at its
default of 4. ORFS synthesis at the slow corner (``CORNER = WC``), RVT first and LVT beside it, the stock
ABC speed script and adder map, flat, with ``DFFHQx4`` and ``DFFLQx4`` kept out so that every flop maps
to ``DFFHQNx1``, which has a scan twin.

From ``synth_stat.txt``:

.. code-block:: text

       21188 1.03E+04 cells
        4875  1421.55   DFFHQNx1_ASAP7_75t_R
          27    7.086   ICGx1_ASAP7_75t_R
           4  5.5E+03   fakeram_256x128
           1 1.52E+03   fakeram7_64x256
           1  229.324   fakeregfile_64x64
     Chip area for module '\l15_bank': 10287.469260

=======================  ===========
figure                   value
=======================  ===========
cells (six SRAMs in)     21,188
flops                    4,875
clock gates              27
standard cell area       3,037 um2
SRAM area (Liberty)      7,250 um2
=======================  ===========

The count is already 88% of the planned 24,000 before any placement buffer, so ``FILL_ENTRIES`` can grow
by little, if at all. The choice is made from the placed count in bank_place_1 and the synthesis sweep
in bank_fill_entries.
