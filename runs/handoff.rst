Hand-off views
==============

``make handoff`` (about 6 minutes, 12 threads) built the hand-off views from the final databases of
both levels, both of which pass the sign-off command: the slice of commit 24238fe with its ECO and
views of 5f2809b (the same netlist), and the top of c0437fd with the ECO stage of ed5dcd6, signed
off with ``--record`` at 65c1acf. The checkout was b6f80bb with local changes to documents and run
records only. These views are not a release: they came before it, on the earlier slice. Release
1.0's views, built by ``make signoff`` from a clean clone of 9788c85, are listed with their
checksums in ``release.rst``. The top's GDS is too large to commit. The manifest that the target
writes, ``build/handoff/manifest.txt``, gives each GDS's top cell and size and a SHA-256 checksum of
every file::

   rob_top.gds: top cell rob_top, 282.150 x 235.170 um, rob_slice placed 4 times
   rob_slice.gds: top cell rob_slice, 136.080 x 90.720 um
   checkout b6f80bb with local changes
   21b9c9ced34e66abb96bb460fed02ebb245bf42fc5cd0add19527568bd6b756b  rob_top/rob_top.gds
   1e9b3b956d2cb8e0c79de69126bd6c342f0f96fec659289a89fad982a62f7c42  rob_top/rob_top.lef
   a3bfcbb1ddc8b6c7a829903af3bce15eb304019d9b8fd10a44462f76ac996b8d  rob_top/rob_top.v
   a3100d3c3862ea1ea77ee8d3962691d209419197a3801eb2144ca594b8ad1eff  rob_top/rob_top_FF.lib
   19fdf4be0c512018fe60c576a64adfc71120043fdc4799fa41a74404b25bf9b6  rob_top/rob_top_FF.spef
   a1a6a8f5adf7bb7df3ad8e1c3ce1ab41ff0b7317a49454616c6bcd5aee13b8d5  rob_top/rob_top_SS.lib
   19fdf4be0c512018fe60c576a64adfc71120043fdc4799fa41a74404b25bf9b6  rob_top/rob_top_SS.spef
   22a7d0b48c830a68b10df853ecbe8278ca7a9f8aa3a4c67a3037065e795dfeb6  rob_top/rob_top_TT.lib
   19fdf4be0c512018fe60c576a64adfc71120043fdc4799fa41a74404b25bf9b6  rob_top/rob_top_TT.spef
   98e05fb8073b0b0d3b5a505109755e25930c717921d245ba7ad94c0c5ef22491  rob_top/rob_top_func.sdc
   98e05fb8073b0b0d3b5a505109755e25930c717921d245ba7ad94c0c5ef22491  rob_top/rob_top_mbist.sdc
   dc5281f996871b1450190f3e58b258591c3d48a019b17d683f886a453bde3653  rob_top/rob_top_shift.sdc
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

The slice's files are those of the earlier hand-off, byte for byte, since the slice has not
changed. The three SPEF files of a level are equal, since the kit has one extraction deck for every
corner. The func and mbist SDCs of a level are equal too, since the two modes' constraints differ
only in their comments and in the functional mode's switch for the flow. The SDCs are written
resolved from a session that reads the final database and each mode's constraints, and name one
reference register pin for each clock's port budgets (BATUQUE-ROB integration notes, Hand-off
views). The session picks the register nearest the mean arrival with its own parasitics, so the
pick can differ from the one in the sign-off run's own session.

The written SDCs name these reference pins:

.. list-table::
   :header-rows: 1

   * - SDC
     - Reference pins
   * - ``rob_top_func.sdc``
     - ``u_attr.g_view[1].g_entry[1].stored_fragment[50]$_DFF_P_/CLK``, ``u_regs.u_busy_sync.first_stage$_DFF_P_/CLK``, ``u_tap.data_shift[22]$_DFFE_PN0P_/CLK``
   * - ``rob_top_shift.sdc``
     - ``u_attr.g_view[1].g_entry[1].stored_fragment[50]$_DFF_P_/CLK``, ``u_regs.u_busy_sync.first_stage$_DFF_P_/CLK``, ``u_tap.data_shift[22]$_DFFE_PN0P_/CLK``
   * - ``rob_slice_func.sdc``
     - ``u_return.g_flag_group[54].g_slot[4].slot_returned$_SDFFE_PN0P_/CLK``
   * - ``rob_slice_shift.sdc``
     - ``u_return.g_flag_group[54].g_slot[4].slot_returned$_SDFFE_PN0P_/CLK``


Hand-off at 7789a80
-------------------

After release 1.0 the top's ECOs took a 5 ps setup target (``top_route.rst``, ECO with a 5 ps setup
target). ``make handoff`` ran in the clean clone at 7789a80 (11 minutes on 5 cores beside other
runs), after both levels' ``--record`` runs there, on the release's slice and the top of the
release's route with the ECO stage of 7789a80. The local change in the manifest's checkout line is
``runs/signoff.csv``, which the ``--record`` runs wrote::

   rob_top.gds: top cell rob_top, 282.150 x 235.170 um, rob_slice placed 4 times
   rob_slice.gds: top cell rob_slice, 136.080 x 90.720 um
   checkout 7789a80 with local changes
   0218a3a3504b776a73f6cfe2851b4e4a0379c77753389ae50e5c4bf4631b1120  rob_top/rob_top.gds
   1e9b3b956d2cb8e0c79de69126bd6c342f0f96fec659289a89fad982a62f7c42  rob_top/rob_top.lef
   483f7dcf0846beeca41cc68c47e396abc4a3c667aed711a8d07262fbfc114a30  rob_top/rob_top.v
   300d429b7109c3e78f7eac5e7b244cf33b95877fd39ffb7bb1161e87ebafd8d1  rob_top/rob_top_FF.lib
   c06d3a47aa22f3daaa2094ae91758b70d1d05dfcac838048f89c968dc7ef3a45  rob_top/rob_top_FF.spef
   f3c7379097a773a23475694b9256bde144fbfdab08d0a5f522c99e933d1e72b6  rob_top/rob_top_SS.lib
   c06d3a47aa22f3daaa2094ae91758b70d1d05dfcac838048f89c968dc7ef3a45  rob_top/rob_top_SS.spef
   248e987cf544e7a63207ec053de5ca7567c0a85ff056ef1ab618a7f468a0bc48  rob_top/rob_top_TT.lib
   c06d3a47aa22f3daaa2094ae91758b70d1d05dfcac838048f89c968dc7ef3a45  rob_top/rob_top_TT.spef
   98e05fb8073b0b0d3b5a505109755e25930c717921d245ba7ad94c0c5ef22491  rob_top/rob_top_func.sdc
   98e05fb8073b0b0d3b5a505109755e25930c717921d245ba7ad94c0c5ef22491  rob_top/rob_top_mbist.sdc
   dc5281f996871b1450190f3e58b258591c3d48a019b17d683f886a453bde3653  rob_top/rob_top_shift.sdc
   a37bb65d7ccfe2e245304be7bd91ea55792f2fdecaea449a5d5273bcb9c2fc23  rob_slice/rob_slice.gds
   6a15e30660a34163bc21d7a074ccfb4bf8976da9483bc1854ef9dd2a408f27af  rob_slice/rob_slice.lef
   1124a23bc391748170b54c0a5eb93a87ac3cfb403a772388c170e833ca50c121  rob_slice/rob_slice.v
   21b90cc01fec509b1bdb9f4925e922696f041bbb87fb67f0685cc7091ea0ade6  rob_slice/rob_slice_FF.lib
   5f33beae19270b88168f463dd98c6ec7779455443361880c2943162de87ca704  rob_slice/rob_slice_FF.spef
   f6c94224a6a8314e1db4d9d952b42f6c48c52679ff6b631cc532561a6fd101b1  rob_slice/rob_slice_SS.lib
   5f33beae19270b88168f463dd98c6ec7779455443361880c2943162de87ca704  rob_slice/rob_slice_SS.spef
   a083e5016532f639a2b6513a5eebd523e594461fcd75c6d078e66612039d1d84  rob_slice/rob_slice_TT.lib
   5f33beae19270b88168f463dd98c6ec7779455443361880c2943162de87ca704  rob_slice/rob_slice_TT.spef
   2a1dea9bee1129a98790fc624e906ea0dfb0483f2866235d8fea52d2aacc642f  rob_slice/rob_slice_func.sdc
   2a1dea9bee1129a98790fc624e906ea0dfb0483f2866235d8fea52d2aacc642f  rob_slice/rob_slice_mbist.sdc
   44a804ce310dffbf56284d1007b7ef7cf5b95373dd055003272ab09933cf150b  rob_slice/rob_slice_shift.sdc

Against release 1.0's manifest (``release.rst``): the slice's GDS, LEF, netlist and three Liberty
views are the same files; its SPEF differs only in the date line, and its three SDCs only in the
order of two ``set_timing_derate`` lines on the 256x34 SRAM (the same lines once sorted). The top's
LEF and SDCs are the same; its GDS, netlist, Liberty views and SPEF differ, since its ECO swapped 70
cells more to LVT. These views are not a release: they were built from the clone's databases, not
by ``make signoff`` from a clean clone.

Hand-off at f9a29c5
-------------------

After the slice's hold ECO (``slice_signoff.rst``, sixth attempt) and the top's ECOs run again on
its views (``top_route.rst``), ``make handoff`` ran in the clone at f9a29c5 (14:00 to 14:06). It
ran after both levels' ``--record`` runs and ``make own-checks`` there. The local changes in the
manifest's checkout line are ``runs/signoff.csv``, which the ``--record`` runs wrote, and the
three timing views in ``views/rob_slice`` that ``make slice-views-commit`` copied::

   rob_top.gds: top cell rob_top, 282.150 x 235.170 um, rob_slice placed 4 times
   rob_slice.gds: top cell rob_slice, 136.080 x 90.720 um
   checkout f9a29c5 with local changes
   3528d1e874f55e1419958eb3a6c473a9117383fcb56115e35d2af4eeb6879d53  rob_top/rob_top.gds
   1e9b3b956d2cb8e0c79de69126bd6c342f0f96fec659289a89fad982a62f7c42  rob_top/rob_top.lef
   483f7dcf0846beeca41cc68c47e396abc4a3c667aed711a8d07262fbfc114a30  rob_top/rob_top.v
   e25ab19e75f8bafbf54447e1e7cca774547f3625cde68a1c62752397b93583d8  rob_top/rob_top_FF.lib
   5cb1eea75ad86b227217ccb6b8f60d1a2b42aa908bbbab8b561fe0a2d6aabf65  rob_top/rob_top_FF.spef
   e8b86ba38cc1e07fc64b2c223914699d48031c3dfd444ddb8959bcf193099829  rob_top/rob_top_SS.lib
   5cb1eea75ad86b227217ccb6b8f60d1a2b42aa908bbbab8b561fe0a2d6aabf65  rob_top/rob_top_SS.spef
   e2aabdbf2feae5b21537d6207571cb029e58072a0d4b75ef3237a2e3be873af9  rob_top/rob_top_TT.lib
   5cb1eea75ad86b227217ccb6b8f60d1a2b42aa908bbbab8b561fe0a2d6aabf65  rob_top/rob_top_TT.spef
   98e05fb8073b0b0d3b5a505109755e25930c717921d245ba7ad94c0c5ef22491  rob_top/rob_top_func.sdc
   98e05fb8073b0b0d3b5a505109755e25930c717921d245ba7ad94c0c5ef22491  rob_top/rob_top_mbist.sdc
   dc5281f996871b1450190f3e58b258591c3d48a019b17d683f886a453bde3653  rob_top/rob_top_shift.sdc
   c17c1ac10e1c583385879e99890c7b7fde77ea0ed8da7ff7cbeebc3d43aeb7f0  rob_slice/rob_slice.gds
   6a15e30660a34163bc21d7a074ccfb4bf8976da9483bc1854ef9dd2a408f27af  rob_slice/rob_slice.lef
   71ea6039697f7ffe8d30dbca4707408f925319fc4802972eb5a2b7b4fce9048e  rob_slice/rob_slice.v
   6c916424d977e03e15247709d84213e6608495797fa90d8c3e8159d63b2bf0a6  rob_slice/rob_slice_FF.lib
   54632d9b3994927b0bddd839a15a14f35d36962935aa4d99df4ef176aec5bcae  rob_slice/rob_slice_FF.spef
   0be77d5e9a7185cc5f09b9744cf7cab1c061799fa8b37833773c21be496659cf  rob_slice/rob_slice_SS.lib
   54632d9b3994927b0bddd839a15a14f35d36962935aa4d99df4ef176aec5bcae  rob_slice/rob_slice_SS.spef
   ed1345ac9a8658f6d364eba81a8ca15d351c9c17dd91209b9e2df7eb1ba5af05  rob_slice/rob_slice_TT.lib
   54632d9b3994927b0bddd839a15a14f35d36962935aa4d99df4ef176aec5bcae  rob_slice/rob_slice_TT.spef
   70c72ad0da3bf9df4b270a9a2986493ba3fac58b008e0b744111a363a1e3a2df  rob_slice/rob_slice_func.sdc
   70c72ad0da3bf9df4b270a9a2986493ba3fac58b008e0b744111a363a1e3a2df  rob_slice/rob_slice_mbist.sdc
   5738387d6cdfb13f643511d4c5b87408f17da39a1daf9b4669bd4bd76b57de38  rob_slice/rob_slice_shift.sdc

Against the hand-off at 7789a80: the slice's LEF is the same file, and all its other files differ,
since the whole slice was routed again. The slice's SDCs now name
``u_return.g_flag_group[46].g_slot[4].slot_mask[2]$_DFFE_PP_/CLK`` as the reference pin of the
port budgets. The top's LEF, netlist and SDCs are the same files, with the same reference pins.
The top's ECOs on the new views made the same swaps and the same cells, so its netlist did not
change. Its GDS holds the new slice, and its Liberty views and SPEF differ. These views are not a
release: they were built from the clone's databases, not by ``make signoff`` from a clean clone.

Hand-off at de0d011 (the top rebuilt with the clock trunk)
----------------------------------------------------------

After the top was rebuilt from synthesis on the slice's final views with its clock trunk
(``top_route.rst``), ``make handoff`` ran in the clone at de0d011, after both levels' ``--record``
runs and the own scripts there. The local changes in the manifest's checkout line are
``runs/signoff.csv``, which the ``--record`` runs wrote, and the two top pictures::

   rob_top.gds: top cell rob_top, 282.150 x 235.170 um, rob_slice placed 4 times
   rob_slice.gds: top cell rob_slice, 136.080 x 90.720 um
   checkout de0d011 with local changes
   d4e81f3fced56c24abb50fd5a4a624c94288dce53299c0bb12b1ffd704615a9d  rob_top/rob_top.gds
   1e9b3b956d2cb8e0c79de69126bd6c342f0f96fec659289a89fad982a62f7c42  rob_top/rob_top.lef
   cff1d60c0394cc025a64ea1492eb79dba29eb52fad9b11be3516b92e537a3ad2  rob_top/rob_top.v
   b2050755f2e607be46512d6ca534388e175142d614259e38154c6f7193f2e4eb  rob_top/rob_top_FF.lib
   0be111ddce9c59ae688f5523d38ba715839d37faf5beb88882b766d720cbc82d  rob_top/rob_top_FF.spef
   65db70cbd6bbdc8b4eec049d4c7726071be95a38494d8b4ea171c77b54471f2f  rob_top/rob_top_SS.lib
   0be111ddce9c59ae688f5523d38ba715839d37faf5beb88882b766d720cbc82d  rob_top/rob_top_SS.spef
   d34b87e027f95c7aa5b881d85bfda2b1b86c55a089e7e638ad2e463056585444  rob_top/rob_top_TT.lib
   0be111ddce9c59ae688f5523d38ba715839d37faf5beb88882b766d720cbc82d  rob_top/rob_top_TT.spef
   8aff668b90d8f8a71a98e3603af8364c48543e08a3ca72ece5314385dd0a6559  rob_top/rob_top_func.sdc
   8aff668b90d8f8a71a98e3603af8364c48543e08a3ca72ece5314385dd0a6559  rob_top/rob_top_mbist.sdc
   12df26d2a574d09c0ac2128b86f82ec752a14a8cf565965ca17caf08fcf8b2e9  rob_top/rob_top_shift.sdc
   c17c1ac10e1c583385879e99890c7b7fde77ea0ed8da7ff7cbeebc3d43aeb7f0  rob_slice/rob_slice.gds
   6a15e30660a34163bc21d7a074ccfb4bf8976da9483bc1854ef9dd2a408f27af  rob_slice/rob_slice.lef
   71ea6039697f7ffe8d30dbca4707408f925319fc4802972eb5a2b7b4fce9048e  rob_slice/rob_slice.v
   6c916424d977e03e15247709d84213e6608495797fa90d8c3e8159d63b2bf0a6  rob_slice/rob_slice_FF.lib
   fb76614512238a72632193a7310d5a52799dca60b0c8415ca0b7e3bb565532ba  rob_slice/rob_slice_FF.spef
   0be77d5e9a7185cc5f09b9744cf7cab1c061799fa8b37833773c21be496659cf  rob_slice/rob_slice_SS.lib
   fb76614512238a72632193a7310d5a52799dca60b0c8415ca0b7e3bb565532ba  rob_slice/rob_slice_SS.spef
   ed1345ac9a8658f6d364eba81a8ca15d351c9c17dd91209b9e2df7eb1ba5af05  rob_slice/rob_slice_TT.lib
   fb76614512238a72632193a7310d5a52799dca60b0c8415ca0b7e3bb565532ba  rob_slice/rob_slice_TT.spef
   70c72ad0da3bf9df4b270a9a2986493ba3fac58b008e0b744111a363a1e3a2df  rob_slice/rob_slice_func.sdc
   70c72ad0da3bf9df4b270a9a2986493ba3fac58b008e0b744111a363a1e3a2df  rob_slice/rob_slice_mbist.sdc
   5738387d6cdfb13f643511d4c5b87408f17da39a1daf9b4669bd4bd76b57de38  rob_slice/rob_slice_shift.sdc

Against the hand-off at f9a29c5: the slice's GDS, LEF, netlist, Liberty views and SDCs are the same
files. Its SPEF differs only in its date line, since sign-off extracted the slice again at de0d011. Every top file but the LEF differs, since the top was placed and routed
again. The top's LEF is the same file, as the die and pins did not move. These views are not a
release: they were built from the clone's databases, not by ``make signoff`` from a clean clone.

Hand-off at ecebc76 (the top rebuilt on the mended RTL)
-------------------------------------------------------

After the top was rebuilt from synthesis on the RTL of be0fc77 and the slice was rebuilt from a
clean checkout (``top_route.rst``), ``make handoff`` ran in the clone at ecebc76, after both
levels' ``--record`` runs and the own scripts there. The local changes in the manifest's checkout
line are ``runs/signoff.csv``, which the ``--record`` runs wrote, and the IR reports and pictures
that ``make ir-reports``, ``make top-picture`` and ``make top-route-picture`` wrote::

   rob_top.gds: top cell rob_top, 282.150 x 235.170 um, rob_slice placed 4 times
   rob_slice.gds: top cell rob_slice, 136.080 x 90.720 um
   checkout ecebc76 with local changes
   04e7287297a7ca3403e3da0462524fbb2850215d3a776f6fe692c7923f2d0453  rob_top/rob_top.gds
   1e9b3b956d2cb8e0c79de69126bd6c342f0f96fec659289a89fad982a62f7c42  rob_top/rob_top.lef
   59b8a41c1f6b71aafccac7125eabb8e5193d7e5110e3c5795e889d7d7b712630  rob_top/rob_top.v
   19a78fbe607e55da3c926a9944339ecc3591ed00fa12fc7cf8a954110b0634c8  rob_top/rob_top_FF.lib
   6cd2762a2a6aa047aab169cdfc51a0dd74893970aa75e98b74cfb4bd662c890f  rob_top/rob_top_FF.spef
   d19d4abd48280edde8d874cc2c4c166d09017ccf64d533b1fd0b3c3c1e335d95  rob_top/rob_top_SS.lib
   6cd2762a2a6aa047aab169cdfc51a0dd74893970aa75e98b74cfb4bd662c890f  rob_top/rob_top_SS.spef
   5fa3f84b1791f943b1132b4f8b9ad2d41182663f00d6acbf5a5e341a0b17d1ef  rob_top/rob_top_TT.lib
   6cd2762a2a6aa047aab169cdfc51a0dd74893970aa75e98b74cfb4bd662c890f  rob_top/rob_top_TT.spef
   7a0c6c305b09045af4e54fd0914008b14762269fa539d9eddcf508d7095256b1  rob_top/rob_top_func.sdc
   7a0c6c305b09045af4e54fd0914008b14762269fa539d9eddcf508d7095256b1  rob_top/rob_top_mbist.sdc
   d98470ce9df96639ef6594e4614cee42cc6b242c3f5b8a3e5bed5016fac4b527  rob_top/rob_top_shift.sdc
   0f0ec2277248aa36d0bcaaa5a05052225386267fb0316a9dff1d48933bebb213  rob_slice/rob_slice.gds
   6a15e30660a34163bc21d7a074ccfb4bf8976da9483bc1854ef9dd2a408f27af  rob_slice/rob_slice.lef
   71ea6039697f7ffe8d30dbca4707408f925319fc4802972eb5a2b7b4fce9048e  rob_slice/rob_slice.v
   6c916424d977e03e15247709d84213e6608495797fa90d8c3e8159d63b2bf0a6  rob_slice/rob_slice_FF.lib
   594273892da2bcb056fa5e1314b5669c318f863c9da5932516be2ae80539cb25  rob_slice/rob_slice_FF.spef
   0be77d5e9a7185cc5f09b9744cf7cab1c061799fa8b37833773c21be496659cf  rob_slice/rob_slice_SS.lib
   594273892da2bcb056fa5e1314b5669c318f863c9da5932516be2ae80539cb25  rob_slice/rob_slice_SS.spef
   ed1345ac9a8658f6d364eba81a8ca15d351c9c17dd91209b9e2df7eb1ba5af05  rob_slice/rob_slice_TT.lib
   594273892da2bcb056fa5e1314b5669c318f863c9da5932516be2ae80539cb25  rob_slice/rob_slice_TT.spef
   70c72ad0da3bf9df4b270a9a2986493ba3fac58b008e0b744111a363a1e3a2df  rob_slice/rob_slice_func.sdc
   70c72ad0da3bf9df4b270a9a2986493ba3fac58b008e0b744111a363a1e3a2df  rob_slice/rob_slice_mbist.sdc
   5738387d6cdfb13f643511d4c5b87408f17da39a1daf9b4669bd4bd76b57de38  rob_slice/rob_slice_shift.sdc

Against the hand-off at de0d011: the slice's LEF, netlist, Liberty views and SDCs are the same
files. Its SPEF differs, and so does its GDS. The SPEF was extracted again by this sign-off run,
and the GDS was written again by the rebuild; the earlier files are gone, so the differences were
not read, and the layout they hold was not compared beyond the equal netlist, views and sign-off
figures. Every top file but the LEF differs, since the top was synthesized, placed and routed
again. These views are not a release: they were built from the clone's databases, not by ``make
signoff`` from a clean clone.
