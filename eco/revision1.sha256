4d1762847751e435c7ae9c17a73dfd91a90e45ef589bfee2116aa0a1dc5a45b6  design.json
1b1cd9b29218250c01210e28207d52c817f4e87db8845ef58eba09087bbaf254  model/dmc_model_pkg.sv
8e25e3098a2737890ac8102b8fc6ec0eb87ca105d46d6d0843c1ffe1e783f224  rtl/dmc_axil_port.sv
494b3439a70ba069d5ded2103d2bde95790d72b18b9c39b3ebde700570825f19  rtl/dmc_axil_slave.sv
16234ed95e801bcfe9f8369adb233a6eb4342ab9ea88f6042ed9c0a3c6282fa8  rtl/dmc_axil_status.sv
08cc26a258834a7d611ab15232262f4c7ff6bd326a9d0bd0a4f456fac3e811dd  rtl/dmc_clock_gate.sv
27c7e0e4d83fe07dea0b4c1126fae3eacb919660acc5508a53fa073dd05207be  rtl/dmc_grid_regfile.sv
ad403e3b1db0f6ac9be49e095320feaff7773c663bc09978bccde783b74b4f23  rtl/dmc_lane.sv
2de5bf754a76a9607b2f639c2167df7efdb1d5c9dad87435fe459f6fb835274f  rtl/dmc_lane_blend.sv
de68a9acbdc788f9f9f2b9bd58200d9cc40656a2935536e27a26da184a47cc16  rtl/dmc_lane_knot_search.sv
61381f28ed91e13dead47905c30d1cd7b733d60268f6e49b738921f2cd12559d  rtl/dmc_lane_round_add.sv
d3537da3b6fe799105915c6c74ea7e92bb138bdf4b6f6f9119666a4cd115e019  rtl/dmc_line_sequencer.sv
8e41cea71ee80bc6c659bd9a2521e42598137fd98784bed57fcb36484941f1c2  rtl/dmc_read_mux.sv
d8b92164e9dbc61eae96c2ab53d711905beff1a92578c256e67c7d3218007d46  rtl/dmc_reset_sync.sv
f4f226c4489e531e9295bf618ed9356009674a58ce3cdf9c2bbfc3bd3e2e8a74  rtl/dmc_sram_1024x32.sv
dafc3c4980a0b0be1e1dd9425ab1548d429f8236872d66498ca269858aec3a1e  rtl/dmc_sram_512x64.sv
1ca2fffaefcd4890d07fca04872b2a4f2b22fc1e232ff16e5444b9071ea280f9  rtl/dmc_table_capture.sv
cd7171e4603d3dc851225f3fe88219bdad000ce0f5b92d1c744ea7e25b1aab48  rtl/dmc_table_engine.sv
10966e447dfc35ded3128546e295effc342aee49abcce8dbd073b4c5bf0e00c6  rtl/monreale_dmc.sv
6bcf7840452aad608bfedc4bbf7380ffc24595bd92656f432b5a00dd15223b44  tb/bench.mk
3731da5f553830116ce91865f10b3ac5f8ac2c0bda503b4949911c8b126e1f43  tb/dmc_regfile_check_pkg.sv
ea99c0fa918d56c3f3592f4c7de742da421063c537de501b90c121d6228d0b99  tb/dmc_regfile_checker.sv
ce766e573aa4efcbb881ee67a981b567584ebfb795c01ed70138040954135307  tb/monreale_dmc_tb.sv
