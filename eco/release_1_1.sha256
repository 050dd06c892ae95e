3e40895fdc9ebd0d613f6f069397fbbe9e80dc20175ebb0e2a330ccea5a0aa30  constraints/frla_common.tcl
a383bab8058a96843c37351fbedd15e681e7f3ca7766738a5378cb7509e607f3  constraints/frla_flow.sdc
a96e13e0e026a8dba7011ebb3c6833577f09c3d04c94de35ecc39255d6c9fcd4  constraints/frla_func.sdc
0946e268881cbb0cf15142721aebe7eb055d7fc1fa98fb02dd6f5311df033e16  constraints/frla_shift.sdc
58007aec3ef8ce1dc646dc49dfbd3e8f33e79b1f1e7e3ab309755452d19b997d  design.json
3de4c6855947175fc21a5f58d463b116569be4155c2bbb7460cdb6917842ed69  flow/check_floorplan.tcl
d4a40d86a8a48364c71b367f051ce6fb63dadbf87e2095b015293ed8e64af0b4  flow/clock_gates.tcl
efd6a7ff8a193fcbdaae89329f00b1531585825a2c5247f218a8c4e7f9469848  flow/config.mk
b6abbc4f1b3dda68e9cb90855842d4601cb3fd6b2364504ead92c68a72566c12  flow/config_late.mk
cde2829dee1427ad89644bdba9e6e225e85dc2f977391514145dd98ca3c96346  flow/cts_post.tcl
473b40cb9b797f908f684d710fd9f56578f2871a5a624c7052f2fb0c9bfe19dc  flow/cts_pre.tcl
845f97db9f13a6223d3e3cc8ee24b66da453e507e72dc6d0ca18cc86f7db6ad8  flow/eco.tcl
6921fd719a80e3880472dbd9e54d3054085291f23bd979f51e20669ac5dc8218  flow/eco_check.py
5ef54982652cb6f6468eec681b133058266455feb45d6117952dc9c0412b3415  flow/eco_route.py
ade2d2f98d51a62a1d9622cf847f96e742cc3ca28e88e9b4ba08f14aa4a9141f  flow/eco_wires.py
450e606ce7f8a31aa2303e8b2fcba45d34651c083a5e330ba32f2fb994d57db7  flow/exception_table.tcl
77de98ddc51f600ac158c76329dcd8ad878aab2f7fe0e5dcde7f47eb2e9b88e9  flow/flow_checks.tcl
e35f9419ca3f0ff889f3643afb6b019f96f8315480186e029586442dcbd79504  flow/grt_pre.tcl
802c2032478fa370c620c7e1a0b000ad35e3314be59193f0c9507b413b856d4f  flow/handoff.tcl
3f1a7d021ee043cf3005dcb1c24d5a0fd02ee6d81a42771095be0e32bf0e9f96  flow/handoff_check.tcl
b23bd3d74ec857d4000d0c85a3debd9e2af976c19a99a1d9000fa3dbc1ce5193  flow/handoff_read.tcl
a8933e3952114e6a6342445444b66df5f897539249d68293dd967830fa7d93a9  flow/keepouts.tcl
e015c0a4042443593983cd75d1506bf877822825e586aff4cb2f18fdf05e96b5  flow/macros.tcl
def32f2d7b6f01d2d484f248a4a9ec8d89625e1a8c56d9640c26d64ac926ad57  flow/pdn.tcl
e2888c8c4292215999e4bd52f9432a1fb28591516f15ed89d877d986200e3e8b  flow/picture.py
ebc5594d566268f7d3515b93ac6b083ca24b957cd91731b03cd98fd362810479  flow/picture.tcl
09c760416c5f502e12bfd0b1215034a6dcb33dac19a91f855fbec8ea359b8ed1  flow/pins.tcl
b4ace9bd759d919cbbe621c8308ddb375d928a768071135910d6769490726569  flow/place_repair.tcl
68c680f4024045d7b2f2df271e8287c19f91c3a16bb3cab6de2673dda4f223a3  flow/place_settings.tcl
f278c10db27339fafe8d0500faeff109661bb49d27a9d25cdf41394000554d1b  flow/power_sources.tcl
fe8a9fc8a2d69161918333a884f3d4c80f52911ba26e8646cc045e51ca1453cc  flow/regions.tcl
ef01b06cdfc14d02b1efe357d88331f6e47daae86b37468a5d3446dd4c06b707  flow/report_cells.tcl
7953160f79c6eb31371c108e8b93accee38be2edf6f31ac104d153223d8b074e  flow/report_clock_tree.tcl
d92ac93f4bc90642ead3dd998cdb1e0d8c3e157e6bc72626e503c4f681743f90  flow/report_exceptions.tcl
75b3e4037f63b1208a6d5ba85dcf3ca5b79c477e4c381a09a9947aa2f6f2d2d9  flow/report_gray.tcl
ee6dcaf2dfcf9ec71315df734adc620dd0fa8499e2c8c2aa0f84cf91e677c001  flow/report_lanes.tcl
e6ea0c6f1cf456928666a1f02da607955d36b95a7f34dd4a18ca75676c9cafc3  flow/report_placed.tcl
b2dd265a16dfbc6fa1d58c63b26e4a05cc8932ee2b988cbb592bbde268d02a8c  flow/report_timing.tcl
4890547bfcbf0cf3ebc0b1ef6bf084242eadd2e8854e912165e396d059029007  flow/scan_common.tcl
775b1cf2042901f899d8e9d325cc4ec3136b6398f8409155653959b36dcd15e1  flow/scan_stitch.tcl
6e682db97df5defdecacf7d10e50433f417843e293bf09e8b861b64af737f7ed  flow/scan_swap.tcl
d0c95f52b37ec2c431917837d61a0b42c5d5f8d4a0c203ac015f3c0dc3ff7a98  flow/synth.tcl
9ea5fe6fbf5c95f934c242711f2262f1baaae97ebfe616755b03c5dec6fa7d35  flow/synth_units.tcl
950122fa8f1d5b2c35e341f4d26339e1b658749d7f54e0f4741292fab7da7c97  flow/timing_corner.tcl
dcdc1deb97d4738ae1db6ed5b866c28c835a2d6e4008f09a52af334582f2ec49  models/fakeram7_256x32.sv
5750ee89906f4870613be2d3985018b35765910e92ec9333ca4e97f69cc6730a  models/fakeram7_256x34.sv
360e764a51a081c334179b76be78c1c1d9097bb596890b824cba216ab92a76c8  models/fakeram7_64x28.sv
e4f1ff09da627d249e2b7a85ebb72e3070518994b6ea817fdd44f9d4cdbf6586  models/fakeram_256x64.sv
27029ead48c0bc3f4770c9c5fd04d6ac3f60393a8673f39f8349313c27b22edb  rtl/frla.sv
62924e1f6bd58f654a22b3d17a23dc1152a9b1208a9724373b767a9fd95db0b2  rtl/frla_clock_gate.sv
c119764221ddd7cfc0825cefee54d30b9d0a6a44d9cef4e4a48c6a251c8e5e9b  rtl/frla_config.sv
6814f1fdd4f12d49eb0cd7be4cc3d8ac27a71cfdfdd866b386b052afd89acc01  rtl/frla_decode.sv
a6c7f80808a4fc2b4fa6057e8e8c62a5b2f119694efc269f0a35625be7edfca4  rtl/frla_deskew.sv
dfc07633a83151dbfe7ec74c3a8f9e9f6b32b9c970d519a769f75ee3f1adb429  rtl/frla_elastic_buffer.sv
75ff072e8281e9fe83d69e84a9d20aab57a8bb6db7db3818f6f11044d00320eb  rtl/frla_lane_align.sv
b1245bb8e407081e810dacd0efa0a2f8eb649abbfeff9ef5c4876a05d2335b02  rtl/frla_lane_rx.sv
555c9f7957ea77dd5df9ce10579e7f344272b70bd648de341c5d0efe0126c156  rtl/frla_locator_pool.sv
33ec3abf845bfbaf48f426ba853cd303a75a9e8b2b383603deb2c88d23878f2b  rtl/frla_merge.sv
3915ce02f57ec602c122f3498a2c2c952ab59a3e796261a189afd68b143a8a9b  rtl/frla_passthrough.sv
aa5c59790b873f85d7618360ab263e43443ae79174398aae041531985acd5942  rtl/frla_pkg.sv
2abb54cf0432749677192344965c5d5113b00aab18601cfd8b14a843bb7edd54  rtl/frla_repack.sv
17ceabfbf969009d78700e2796591efa2c398b05c62df0a886e245abb6361914  rtl/frla_reset_sync.sv
f05b397d6af0b58f2fa4a4650d5b2c39d5479058461f8edcfaa17bd36e4eb143  rtl/frla_rs_locator.sv
7df000f60a48a90360e35bfdb9da2baac8244ab837983f214c2d8ad91fd0a3c9  rtl/frla_rs_syndrome.sv
7bba8dc192fd723eaee2a381d9319601262174582989556226e2239406414d1e  rtl/frla_sram_256x32.sv
55120b43be7128e63420165b7b077a29fa675aa2110a1907878c6be697c3ee71  rtl/frla_sram_256x34.sv
581ece8f18d5410480b321073753f02373d670e8f935887ac40f4299af3126e5  rtl/frla_sram_256x64.sv
d0278cf3162c2c51c22d7979e38ff8c205eec358c8d167afb084cb05985705c6  rtl/frla_sram_64x28.sv
958ba9dd46e26bc5e3049f635f0ee2955893f2bead862c1a95f10c1486203448  rtl/frla_sync.sv
888086028abf3a7222cd7db85bf3ad44458896b1ab1bd6c5b1f113e3303b66d7  rtl/frla_tunnel_out.sv
2f0edebfe0948abf25cb938deebe1ae884c21b74ebd8e14349413a8d9b97641d  signoff/frla.limits.toml
ec2b4bb0e5145fabd8f1211489c6a860a109005ffed5552baad92062377e70f3  signoff/frla.power.toml
760fc6b7509d35843177fdc160de4e247542674b88818f252c12d961c4546f69  signoff/frla.toml
510c4ce11f5465b31b7b48cc4394ff03e37285d141225bb18cd6c67aad1cb4da  tb/frla_model.sv
a0b4a5bf86b79c5192a206bd7aa680a4541c0fe30b8f776d881931762ec46bf0  tb/frla_tb.sv
991c364d78d5d09963fbcc49eddff27e34c35096649e409784b1ca69cbabcebd  tests/cases/cells_slvt.tcl
fa2b0256c38d375057af8a6154f9ee179dac27d1daa1fb7b4756d92dcc3d69f5  tests/cases/clock_ideal.tcl
076de094c2f91c2729bfc9eab6d4086c270d856187cdc49bb69063a0bc407c40  tests/cases/clock_late_sink.tcl
8dbdfd25174440460ebc0ba64ad852fa142a43cb92c9740bf28e6469adf152f6  tests/cases/eco_check_moved.txt
8dbdfd25174440460ebc0ba64ad852fa142a43cb92c9740bf28e6469adf152f6  tests/cases/eco_wire_lost.txt
f9714253f42215194804d201c84ac0a0511fc399b3b4d9a1d8dbd3f5f7d1537f  tests/cases/exception_missing.tcl
8e6f891343f5e3ab0e60538f75b6e3794f0e336606d9975c3ff03e9b56f87a6d  tests/cases/exceptions_row_extra.txt
0865ad76fbfdd391012b06617232449fd986b2b273e38d5416f0f699ab3681d9  tests/cases/exceptions_row_missing.txt
9d290d195da1504580d1e018abc24b8e309f932568e4ebffa2ecfdd13e97582e  tests/cases/floorplan_bad.tcl
c609be56e920aaa7f008cab7e28fc4f10ff65393928e2147e8bb7433802d4a19  tests/cases/floorplan_pin_outside.tcl
fc1603b730a68497e5432a8512146b022c4ee8d0020bb517d468c9456456bb39  tests/cases/frla_tunnel_out_no_reset.sv
48679a6b7c68ef55e8f762bfa03958ca36e64dc8a407f0783137b3d2d01c7b62  tests/cases/gray_missing_bit.tcl
3f4c63119ac3cdaa5386babadb1ef1fcac0ac678cebc919d7e88c095234da1d6  tests/cases/gray_slow_bit.tcl
0d4877459efe671bdc92326d794bf3e1d88f7e8b1acd4d50fb28f5fa2c2cb06c  tests/cases/handoff_report_changed.json
78a2ecbed3cc68010e18010891037a6255178f7ec8f41f92524e61e1a5cf4c02  tests/cases/handoff_unknown_pin.sdc
a30a019f56acc2076f2a1e15d0f94cd8560319bee119c7cdcfd40218b26826f1  tests/cases/in_packet_no_reset.tcl
a58a3a42424a779b74940136fe2b642aecd9fee8ed70eb691000cbaa7b7344ed  tests/cases/lane_clock_groups.tcl
1472cc54d08751551dcd7d98767c33360341b8404ad42abffa52b10555b6c9a2  tests/cases/lane_clock_path.tcl
700063f62b9ebece2adda3e2e7bdd57cc5bde4de96f4d67c5bd2d37d5194dacf  tests/cases/scan_cut.tcl
58a90ac1eaebe3951696320f18377a391d21b9e4cf59428d27f3f86c20d19046  tests/cases/scan_enable_low.tcl
e5673c9155e061eafaf519457a505c4f8436afb19182613bb5c703b12e8d3d11  tests/cases/skew_corrupt_char.txt
becc58d211a58e91efc678de6ce88c543e4d44719c856727a5c462228a5d70af  tests/four_state.py
b2776f25a914b3749105e2121332893b3a48658b11e1b3bd3b2454f215428b40  tests/four_state/ICGx1_ASAP7_75t_L.v
a172bf6f5b7fd0e2dc98912beb8dc2ab46c7ebca435ca70d83626310b591ade5  tests/four_state/four_state_tb.sv
0362316b8103bd9094c86de1f758db40f1233c9910d9e557e9914cf371c623de  tests/netlist_sim.py
a57b6c12606bc8c0050f4f529b400e7efa40d2e6ff321660889ac0f68593fad2  tests/scan_shift.py
7bc214da75475010864d23b278ddd08e4980c98feb7a55abc5ec0ce664e25ff9  tests/scan_shift/scan_shift_tb.sv
de3ea322d1b41b2653267b1dc20568454224bb6fb5678e1c17d206a2c1875d22  tests/skew_record.py
8f67be038d257c6277a0b2f0ceb93409d37df3ded18851ef032e5ad55eee5dcf  tests/write_netlist.tcl
