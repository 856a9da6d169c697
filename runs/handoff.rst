Hand-off views
==============

``make handoff`` built the hand-off views from the final databases of both levels: the slice of
commit 24238fe and the top of a881073 with the threshold ECO of addec52, on the checkout at db8870e.
The top is not signed off (``signoff/pending``), so these views are not a release. The top's GDS
is too large to commit. The manifest that the target writes, ``build/handoff/manifest.txt``, gives
each GDS's top cell and size and a SHA-256 checksum of every file::

   rob_top.gds: top cell rob_top, 282.150 x 235.170 um, rob_slice placed 4 times
   rob_slice.gds: top cell rob_slice, 136.080 x 90.720 um
   checkout db8870e
   38a8c8e13e431377633853e5422b85466216ae90ee132612b68c9664d44202dd  rob_top/rob_top.gds
   1e9b3b956d2cb8e0c79de69126bd6c342f0f96fec659289a89fad982a62f7c42  rob_top/rob_top.lef
   1af1e876305d7155920d83b2838552afba23cb1e5267230b170118fd09ee429c  rob_top/rob_top.v
   5f42daaf7e0d2f50e2319b73475d06534d1d5e76185bdbf8e8ba1e97b709def7  rob_top/rob_top_FF.lib
   2bc8b14cf98bebeade6de49c557260e95e20598a2bf6bd03d6f8c04ddb02cf02  rob_top/rob_top_FF.spef
   a3ab4b85a1389c6a00bfc0cd2da35d75c498a46f0ec0e21498adb9bee981bcff  rob_top/rob_top_SS.lib
   2bc8b14cf98bebeade6de49c557260e95e20598a2bf6bd03d6f8c04ddb02cf02  rob_top/rob_top_SS.spef
   a1a5f4699c14880ec88817ae1e89bb8b315493ab342799666de8f963febbe038  rob_top/rob_top_TT.lib
   2bc8b14cf98bebeade6de49c557260e95e20598a2bf6bd03d6f8c04ddb02cf02  rob_top/rob_top_TT.spef
   193e36a6a6aef0f288d2fe0f86c96dc8405c24e09f1b6bc0221904638a53ad10  rob_top/rob_top_func.sdc
   193e36a6a6aef0f288d2fe0f86c96dc8405c24e09f1b6bc0221904638a53ad10  rob_top/rob_top_mbist.sdc
   69c1d9e8a202f241692442873ffc90a65a9f183465b94dc2f4ee72cb2f17e347  rob_top/rob_top_shift.sdc
   f8d95c28fbe9c3cb2f780f58d41641bf173a904795fa251f7d5dd37ab44a6a0b  rob_slice/rob_slice.gds
   6a15e30660a34163bc21d7a074ccfb4bf8976da9483bc1854ef9dd2a408f27af  rob_slice/rob_slice.lef
   63c4e76c526dc41dacbf272760cc3aae116b213f8553b2450b1c8c525c424939  rob_slice/rob_slice.v
   abe042d647bc0e3724b1385c2bcc9f4d638acf079ff2db560b2a5cc0f1fc5d2f  rob_slice/rob_slice_FF.lib
   f9e504d3c7cdcfd44956457339ea65641830b4b2edb889cf66a7cbd0689dc5c0  rob_slice/rob_slice_FF.spef
   7bdfef6855abe0108a3d9e8b168460c1c68dd327d239c2aba0f64b8e9c4536e3  rob_slice/rob_slice_SS.lib
   f9e504d3c7cdcfd44956457339ea65641830b4b2edb889cf66a7cbd0689dc5c0  rob_slice/rob_slice_SS.spef
   d8b9e1a12c30e5db2d0b04e33cfa6e9721a6d3fdea09cceb3f3edd8ed7682cd0  rob_slice/rob_slice_TT.lib
   f9e504d3c7cdcfd44956457339ea65641830b4b2edb889cf66a7cbd0689dc5c0  rob_slice/rob_slice_TT.spef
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
     - ``u_attr.g_view[2].skid_data[100]$_DFF_P_/CLK``, ``u_regs.rp_rdata[18]$_DFF_P_/CLK``, ``u_tap.data_shift[5]$_DFFE_PN0P_/CLK``
   * - ``rob_top_shift.sdc``
     - ``u_attr.g_view[2].skid_data[100]$_DFF_P_/CLK``, ``u_regs.rp_rdata[18]$_DFF_P_/CLK``, ``u_tap.data_shift[5]$_DFFE_PN0P_/CLK``
   * - ``rob_slice_func.sdc``
     - ``u_return.g_flag_group[54].g_slot[4].slot_returned$_SDFFE_PN0P_/CLK``
   * - ``rob_slice_shift.sdc``
     - ``u_return.g_flag_group[54].g_slot[4].slot_returned$_SDFFE_PN0P_/CLK``
