RTL freeze
==========

The RTL is frozen at commit ``68c99b0`` (*Keep the late S0 stall and chain
lookup off clock-gate enables*), the last commit that changed ``rtl/``. The
slice of ``slice_route_2`` and the top of ``top_route_1`` were synthesized
from it. From here on an RTL change needs a reason from a report, a review
or a failing test, named in its commit message.

The freeze was declared with these RTL items open, each with the report or
test that would justify a change:

.. list-table::
   :header-rows: 1

   * - Item
     - Evidence
   * - Hole credit loop of 5 cycles against the specification's 4
     - ``+test=hole_credit_loop`` (``make known-misses``), ``hole_credit_loop``
       in ``signoff/pending``
   * - S4 keeps about 38 ps of setup slack, not the 150 ps that ECO 1 needs
     - placement of commit ``1711a86``; not measured on the routed slice
   * - Slice setup -28.5 ps at SS, from the notice queue's read pointer
       through the S0 request select
     - ``slice_route_2`` sign-off, ``rcc_slice:slack`` in ``signoff/pending``
   * - The sign-off ``rtl`` check pairs ``mshr_set``'s widened memory words
       by name; keeping the array from being merged in synthesis would let
       it pass
     - ``slice_route_2`` sign-off, ``make rtl-check``
   * - The top's fabric-to-core paths into ``u_victim_buffer.eviction_line``
       carry about 1 ns of logic and wires in one core cycle
     - ``top_route_1``
   * - Top size, 44,313 cells at synthesis against 28,000 planned
     - ``top_placement_4``; no whole sign-off of the top yet

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - ``4a8752f``
     - The fill engine's pick waits on ``read_waiting``, the slice of the
       read response at the head of the AXI4 master's read queue, in place
       of ``read_take``
     - ``top_route_12`` sign-off, setup/func/SS -191.5 ps from
       ``u_axi_master.r_entry_id[0][3]`` to
       ``u_victim_buffer.search_qpn[15]``: about 20 logic levels from the
       fabric register through the read-return logic into the pick. The new
       term keeps the fill credit from being spent twice in one cycle and
       leaves about 12 levels. Top bench 16 of 16, coverage 99.389% of lines
       and 99.311% of branches, mutants 29 of 30 (control 18 of 20), as at
       ``mutants_3``; ``+test=hole_credit_loop`` still fails as listed. Not
       yet synthesized or timed.
