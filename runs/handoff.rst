Hand-off views
==============

``make handoff`` (5.6 minutes, 4 threads) built the hand-off views from the final databases of
both levels, both of which pass sign-off: the slice of commit 24238fe with its ECO and views of
5f2809b (the same netlist), and the top of 767191b with the threshold ECO of 5f2809b. The checkout
was 8848ed5 with local changes to documents and run records only. These views are not a release
(no ``make signoff`` from a clean checkout was run). The top's GDS is too large to commit. The
manifest that the target writes, ``build/handoff/manifest.txt``, gives each GDS's top cell and
size and a SHA-256 checksum of every file::

   rob_top.gds: top cell rob_top, 282.150 x 235.170 um, rob_slice placed 4 times
   rob_slice.gds: top cell rob_slice, 136.080 x 90.720 um
   checkout 8848ed5 with local changes
   f64a76911c05ea13df8983abc828f2d09e9dbd8fe9cee6627417bfaa7d208ff8  rob_top/rob_top.gds
   1e9b3b956d2cb8e0c79de69126bd6c342f0f96fec659289a89fad982a62f7c42  rob_top/rob_top.lef
   a0c044d3d9163dcdc59ab1efd165b189b2cba92dcdf3d6df6210ac77fe83e0ad  rob_top/rob_top.v
   a64b54c35560c08dd3dd6c5dd0d7af4a3d4d5593a2120e0df4016678cbd9f394  rob_top/rob_top_FF.lib
   8252dcb7971518f7cc4672a08edb2a56dcab5e22487c0221f930280eea9bc2e3  rob_top/rob_top_FF.spef
   76aca7db7ea005f6d4c98e500c998b33d4820f7e958f4ecde1adbf7696d16ed0  rob_top/rob_top_SS.lib
   8252dcb7971518f7cc4672a08edb2a56dcab5e22487c0221f930280eea9bc2e3  rob_top/rob_top_SS.spef
   cdac430b040e75a2b33958e3b7a346a73af0d18fd725ee0e5fa534b90faa02b1  rob_top/rob_top_TT.lib
   8252dcb7971518f7cc4672a08edb2a56dcab5e22487c0221f930280eea9bc2e3  rob_top/rob_top_TT.spef
   844bd46900906ea9e7d4f2fdf84bf1a0e905e83cf1b0a59c5a465dfcdc61d641  rob_top/rob_top_func.sdc
   844bd46900906ea9e7d4f2fdf84bf1a0e905e83cf1b0a59c5a465dfcdc61d641  rob_top/rob_top_mbist.sdc
   473ab8adb88dd5d4d50ace02cc261f3849aa0ea4d387f6ed535c45db03d3241f  rob_top/rob_top_shift.sdc
   92a8717e6c6d4c56102851fbc9dbdb451998a455de0814186d66cb6f87db83e7  rob_slice/rob_slice.gds
   6a15e30660a34163bc21d7a074ccfb4bf8976da9483bc1854ef9dd2a408f27af  rob_slice/rob_slice.lef
   63c4e76c526dc41dacbf272760cc3aae116b213f8553b2450b1c8c525c424939  rob_slice/rob_slice.v
   f4331d1ea5b3f7c90a9bac5937033412be8c0db7afff5b644b4cf4751cd817f2  rob_slice/rob_slice_FF.lib
   ad9a394c8f895ba34766ba9e6a216f059b8d12a10a86966f10bb5e964b1ca162  rob_slice/rob_slice_FF.spef
   a26af483f0d65d639562199642166e83baf633f33662cc424b89c18651073c0f  rob_slice/rob_slice_SS.lib
   ad9a394c8f895ba34766ba9e6a216f059b8d12a10a86966f10bb5e964b1ca162  rob_slice/rob_slice_SS.spef
   7a24f0e6d4baad795c3834219459254c82e55d62fdc635a8d0b928030d3b8026  rob_slice/rob_slice_TT.lib
   ad9a394c8f895ba34766ba9e6a216f059b8d12a10a86966f10bb5e964b1ca162  rob_slice/rob_slice_TT.spef
   8d7a9a41cf61ab1b062ff84368cec098ef8036ce56673c225e77bd1e04870bc6  rob_slice/rob_slice_func.sdc
   8d7a9a41cf61ab1b062ff84368cec098ef8036ce56673c225e77bd1e04870bc6  rob_slice/rob_slice_mbist.sdc
   d110ea399cf670a3bf775d5d8d307d7b6ef7791f85efb7976497e1ec7b849cfd  rob_slice/rob_slice_shift.sdc

The three SPEF files of a level are equal, since the kit has one extraction deck for every corner.
The func and mbist SDCs of a level are equal too, since the two modes' constraints differ only in
their comments. The SDCs are written resolved from a session that reads the final database and
each mode's constraints, and name one reference register pin for each clock's port budgets
(``doc/integration.rst``, Hand-off views).

The written SDCs name these reference pins:

.. list-table::
   :header-rows: 1

   * - SDC
     - Reference pins
   * - ``rob_top_func.sdc``
     - ``u_blend_xbar.tail_data[641]$_DFF_P_/CLK``, ``u_regs.rp_rdata[11]$_DFF_P_/CLK``, ``u_tap.data_shift[1]$_DFFE_PN0P_/CLK``
   * - ``rob_top_shift.sdc``
     - ``u_blend_xbar.tail_data[641]$_DFF_P_/CLK``, ``u_regs.rp_rdata[11]$_DFF_P_/CLK``, ``u_tap.data_shift[1]$_DFFE_PN0P_/CLK``
   * - ``rob_slice_func.sdc``
     - ``u_return.g_flag_group[54].g_slot[4].slot_returned$_SDFFE_PN0P_/CLK``
   * - ``rob_slice_shift.sdc``
     - ``u_return.g_flag_group[54].g_slot[4].slot_returned$_SDFFE_PN0P_/CLK``
