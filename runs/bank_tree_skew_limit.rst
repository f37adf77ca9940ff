Bank B3: skew limit of the tree builder
=======================================

Without a limit the router's tree builder may spend skew on setup, which would move port registers off the mean arrival that the bank's port budgets count from.
A limit of 25 ps was tried first, with the RAM hookup of B2.

The builder kept 49 ps in reserve for what legalizing and routing add to a tree with skew on purpose, which took up the whole limit, and built a deeper tree.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement estimate
     - no limit
     - 25 ps
     - 0 (no skew on purpose)
   * - Tree latency reported by the builder
     - 178 to 193 ps
     - 232 to 245 ps
     - 179 to 192 ps
   * - Register arrival after repair
     - 187 to 225 ps
     - 245 to 304 ps
     - 188 to 241 ps
   * - Hold buffers after the tree
     - 776
     - 944
     - 987

The limit of 25 ps made the tree 55 ps later and its registers further apart, so the tree is built with no skew on purpose, which also keeps later repair off it.
The limit lives with the router's own options in the tools folder.
