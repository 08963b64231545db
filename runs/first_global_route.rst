First clock tree and global route
=================================

We took the placed one-path database of commit ``08280a4`` through the flow's stock clock-tree step and into global routing (``make cts grt`` in ORFS, 6 threads), without our own clock-tree script, the macro clock advance or the constraints sourced again after the tree. The run was meant to find the next work, not to be kept.

Clock tree and hold
-------------------

The tree step's repair found 7,068 endpoints with hold violations and inserted 1,693 hold cells, mostly ``sg13g2_dlygate4sd3_1``::

  [INFO RSZ-0046] Found 7068 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1693 hold buffers.

These are delay cells, which the kit update removes (review item CR-18), and most of them serve the macro inputs that the missing clock advance leaves short of hold. The skew report put 2.54 ns of source latency against 1.05 ns at a path clock gate, so the stock tree does not balance the gated branches either.

Global route
------------

Global routing did not converge. After the first pass it ran its extra iterations twice (the second time with the clock nets' non-default rule dropped) and still reported between 2,482 and 3,330 congested tiles at every fifth iteration. We stopped it during the second round. The routing resources show how much the macros and the grid take from the lower layers::

  Layer     Direction    Original      Derated     Reduction (%)
  Metal2     Vertical       659489        217040          67.09%
  Metal3     Horizontal     793196        379726          52.13%
  Metal4     Vertical       668373        538008          19.50%
  Metal5     Horizontal     782831        642651          17.91%

The nets in the most congested tiles of the last report:

.. list-table::
   :header-rows: 1

   * - Net group
     - Congested tiles
   * - ``cfg_code_chips``
     - 547
   * - ``u_anc_frame`` read data
     - 204
   * - ``coef_rdata``
     - 160
   * - ``u_anc_truth`` read data
     - 141
   * - ``cfg_epoch0``, ``cfg_epoch1``
     - 197
   * - ``path_rdata``
     - 100

Diagnosis and next steps
------------------------

* The code table (512 register bits in ``ane_regs``) fans out to five 128-to-1 chip selectors in the encoder, and the two stand in different regions. The table should sit beside the encoder, or the encoder should read it one word at a time.
* The anchor memories' read data crosses the soft-blocked channels and the gap to registers far from the macros. Placing each wrapper's read-data and pin registers in the channel under its macro (CR-13, CR-19) shortens these wires and frees the gap.
* The epoch registers are broadcast to the scheduler across the middle row.
* The macro clock advance and our own tree and hold scripts come next, with buffers for hold.

Not run: detailed routing, timing after the tree with the constraints sourced again, any sign-off check.
