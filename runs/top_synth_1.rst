===============================
top_synth_1: first synthesis
===============================

The first synthesis of ``l15_top`` (``make top-synth``) from the top RTL as it stood at 17:20, with
ORFS at the slow corner (``CORNER = WC``), RVT first and LVT beside it, flat, and ``DFFHQx4`` and
``DFFLQx4`` kept out so that every flop maps to ``DFFHQNx1``, which has a scan twin. The banks and the
clock generator are macros read from their Liberty. The bank is the stand-in abstract of the planned
180 x 128 um size (build/top-flow, not committed), because the bank flow has no abstract yet.

From ``synth_stat.txt``:

.. code-block:: text

       27278 1.89E+05 cells
        6182  1.8E+03   DFFHQNx1_ASAP7_75t_R
        4544  198.755   INVx1_ASAP7_75t_R
        1419  103.445   BUFx2_ASAP7_75t_R
          44   11.547   ICGx1_ASAP7_75t_R
           1      616   clkgen
           8   184320   l15_bank

=========================  ===========
figure                     value
=========================  ===========
cells, the top's own       27,269
flops                      6,182
inverters                  4,614
buffers                    2,249
clock gates                44
standard cell area         3,852 um2
=========================  ===========

The count is 52% over the top's estimate of 18,000 and 76% of the locked ceiling of 36,000. Most of
the excess is one inverter behind each flop: ``DFFHQNx1`` has only an inverted output, and ABC puts
the inverter back wherever the polarity does not fold into the next gate. The estimate did not count
those. The count as placed (port and repair buffers included) is in top_place_1.

Not checked here: equivalence, and the count against the real bank abstract, whose ports are the
same as the stand-in's.
