20e3c8e4c0cae5ad690b3942bf5d6a4cca2123fa12a04b3ea9cc306593dbfe99  prx_afe_capture.sv
ad27d732791a54278853a5699dabd793caec433fc674f0900dc716c9fc66c5a8  prx_async_fifo.sv
d1aab2275057ebd5d46c7e768c11b24b53864b28e79c4b5b12ed1acb2784df4e  prx_chip.sv
e0b55afa213183d9dc1effc33532c0785af8a009a7a17abd4c30078d6e08bd69  prx_clock_gate.sv
b31e102ca491369738513041cd9ed46bfafd21a67b705eb43a75485258418044  prx_core.sv
c98f8d8c9fdc33f0db878f1954974b1d1ba2d745b3aea4ac112633b3972026a9  prx_correlator.sv
d58da77c80646f9a0995f658d56246799adb08d7e830319582bd8fad038db492  prx_correlator_tree.sv
95889c1cb4430d351a9dc9a600b0732e666f19f296315e2f711125f303cba407  prx_estimator.sv
149cb1872eb5d248eae5f16650ed07e84c759dfcec7c70fa2e068c75bacec981  prx_estimator_accumulate.sv
25f0b3a7e091b30af103bf4bbcd19272063e7e24f57cd168bc0e8366a6279d7b  prx_estimator_correction.sv
87435d2e9a8b16b51bf16b5a730a6ca35f390346e4b6f5fcc29401256abf4433  prx_estimator_divider.sv
92a3eb1ec99df0d518b3a168e58300db590dc4657bccd251a3157b317da4de6d  prx_estimator_fifo.sv
c48681dfd10f0b2c3fca523dfd7ce48b894e4b45bd5487bb0c8acd4066a6c637  prx_estimator_pass.sv
7f0a2f0bad08c3bb403a59e35f6a47c369957c2886c22f37ba01b4e2dc4454ee  prx_estimator_products.sv
0824ebe63950416e4fb8366ba0b27a8514b04a590162fbc73d4fc59978e8ea1e  prx_fft.sv
8ed4ba85addc17aea462c8ee6344ed829c87fae83f6f7421fa5a5c1b7f9aec8f  prx_fft_address.sv
dc7493858314f03e1f1ffdd18386bc5bff7da7e82a217816f71e71cdca9a2cad  prx_fft_butterfly.sv
a4f80aa44508f7ebe434b2155196bb7523a564732d7ce97b6a89d2e46deaac38  prx_fft_cos_rom.sv
f6aad13cf04a5a7358564892b430de442d1ca8a9726d1bcd75dca1c557170c18  prx_fft_twiddle.sv
a0ba64677973a694c086aae8185adda0a931697ecf7d6802b3a07b8d9c177e0c  prx_framer.sv
5d46a8a6d7e2afb8cb52fafde36946e85b1103ce39b7efef342578a83c5a8f4c  prx_host_rx.sv
95cf92c14587ef705e5f127b4fa2681f904c2bf998ceb16381c6965a6aec6521  prx_host_rx_decoder.sv
f737cb13fc1ff7ef1b657916db945d4e4ed758312c26ec7216faf3272d6b4672  prx_host_rx_deserializer.sv
4df75374601b1a8aab1a6b77e881d376193981b5caf3b7761132134faf9bd9ac  prx_host_tx.sv
dd042af3fedec54d09dd492dc36eaaf2b2550d716241cc4aee1b264f7548c805  prx_host_tx_builder.sv
e846077e75ea7ac95db0de946ec87d0e3b91edd9a72d661343068da84562ce4a  prx_host_tx_reader.sv
a2e3eeaa939a2ff881301394891e334340a90eaadd28220c3c156c5736fe3a43  prx_host_tx_reply.sv
dbe0249cfd08c39c1c32aa22ccac499c68bb0e810fc0ae771530fe92b7feb5ca  prx_host_tx_serializer.sv
e289d4066fc0b4e42b2b91cfdd392273944b1f32e90146c67d1b15f306626141  prx_interpolator.sv
e82ae236e7b0f1e77ad23cbf6795f1de304cd6a6e5355162d663c6be4e805775  prx_mult.sv
e27ae80de7af78b3433d4cd8eed25aba11d895a15180bd32f7b88ab65fd75157  prx_pkg.sv
83e4ec0c5781ea07acb9c21e082e1de55ca37e64cc2bb3dccb74499d6b8b6968  prx_registers.sv
0b2c20686fa997de6244dc3334915991ca85bc72da553b939783433b2784bc9b  prx_reset_sync.sv
1acb784952040becf70ce96c46aedea7ea22890abffc9333ba5dc7ef6668c402  prx_slot_timer.sv
5d33c6b968c1b2e99ef738ca6330d5b18d49441c6d925b87a7c3ca65fce7b1e3  prx_sram_512x16.sv
ef44d8e897c5cbf8e34d2beb3ef83a7ebbd75778e4a4dcaa0845e44b6f0c7852  prx_sram_512x32.sv
f0ccba07528b7c2b520333bfec082deb5bc2fe313ba4fd78aeee61d869893731  prx_sram_512x64.sv
00f4a14c4694722ad6446bf3709e8fedc456bd5b73eae45e501752603afc4f4b  prx_sync.sv
