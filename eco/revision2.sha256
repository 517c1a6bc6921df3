2cb45ee5f8602c898de2a9201578864b2334ad43c26f03b0c52038e12239acab  constraints/func.sdc
907e29eacbe9a7c15302f173291d3c1759bff11f8c9a80e4fec1e1e028fe9afd  constraints/grade_120/func.sdc
525b5feb45e2f5e001cb36c65bd396948141dccd43e38f7d56978f902e563296  design.json
689b2660c81f6da57270893c4c86625a10bc65ffc14127c70d085a49fd6484d3  model/dmc_model_pkg.sv
46b721428499f16059349d73c9df6bb11cfdd886028cfce328489f902577781f  rtl/dmc_axil_port.sv
37ba1cc49e7cd475b8dcfd7cfe9b1312f3cc45ff68d406234b990887622edc35  rtl/dmc_axil_slave.sv
37e299af2bcfa45ac19351e2959ca3fd8295f1dff243caef3fc673da6100ea42  rtl/dmc_axil_status.sv
08cc26a258834a7d611ab15232262f4c7ff6bd326a9d0bd0a4f456fac3e811dd  rtl/dmc_clock_gate.sv
27c7e0e4d83fe07dea0b4c1126fae3eacb919660acc5508a53fa073dd05207be  rtl/dmc_grid_regfile.sv
ad403e3b1db0f6ac9be49e095320feaff7773c663bc09978bccde783b74b4f23  rtl/dmc_lane.sv
2de5bf754a76a9607b2f639c2167df7efdb1d5c9dad87435fe459f6fb835274f  rtl/dmc_lane_blend.sv
de68a9acbdc788f9f9f2b9bd58200d9cc40656a2935536e27a26da184a47cc16  rtl/dmc_lane_knot_search.sv
61381f28ed91e13dead47905c30d1cd7b733d60268f6e49b738921f2cd12559d  rtl/dmc_lane_round_add.sv
e0b5dd19fd737c48ea622ec5d583255bb7da3fdbd566af4b12c6b33d80074e03  rtl/dmc_line_sequencer.sv
8e41cea71ee80bc6c659bd9a2521e42598137fd98784bed57fcb36484941f1c2  rtl/dmc_read_mux.sv
d8b92164e9dbc61eae96c2ab53d711905beff1a92578c256e67c7d3218007d46  rtl/dmc_reset_sync.sv
f4f226c4489e531e9295bf618ed9356009674a58ce3cdf9c2bbfc3bd3e2e8a74  rtl/dmc_sram_1024x32.sv
dafc3c4980a0b0be1e1dd9425ab1548d429f8236872d66498ca269858aec3a1e  rtl/dmc_sram_512x64.sv
1ca2fffaefcd4890d07fca04872b2a4f2b22fc1e232ff16e5444b9071ea280f9  rtl/dmc_table_capture.sv
cd7171e4603d3dc851225f3fe88219bdad000ce0f5b92d1c744ea7e25b1aab48  rtl/dmc_table_engine.sv
5f4928b44f6eea898cbc5e53528d9964968c1a391d3365795c5cfb0090cfb976  rtl/monreale_dmc.sv
6c89086cbfac08fa2116612ced92b21c2737f831195a667cc904a6da73cb155f  tb/bench.mk
3731da5f553830116ce91865f10b3ac5f8ac2c0bda503b4949911c8b126e1f43  tb/dmc_regfile_check_pkg.sv
ea99c0fa918d56c3f3592f4c7de742da421063c537de501b90c121d6228d0b99  tb/dmc_regfile_checker.sv
aa6bd74ec56ddfca4b360195a190fa75f9b78de3c08c1b62255e361edf3f65b0  tb/dmc_status_check_pkg.sv
69c1bef7e796ba01e649ef6d9b494aeaffb3db11384d32c8e978949eba6024a0  tb/dmc_status_checker.sv
f158f85ad369636295b41b0d8011d2c7022d9e5da77c1ea302391e2969bb90e8  tb/monreale_dmc_tb.sv
