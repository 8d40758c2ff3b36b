# Releases of scsi_engine, the latest last

RELEASES := \
    1.1=784b434b82094fb9ea744f4d92e4bab23fc9845b \
    1.2=85395968a3691448bc5ff06dc6ce91c50360c745 \
    1.3=444e87818f5c6996145b954077c1d6fc2dd11411 \
    1.4=4126cdddbf7bb54c2077e0b7e99dee47e7fe60bd \
    1.5=cc006609c76991eba535aeca323ce5244515ea24 \
    1.6=c42b5decd2834413763f14fdb74fe9049278ced3 \
    1.7=e84a832de14e40f8f4af19aaf3060c979c97aecc \
    1.8=32b78748ee659145455794f37a1b0f7570b32619

# The release whose base the frozen checks of this tree start from, the one before the layout of
# this tree (the sign-off refuses a start that is the final layout itself)
FROZEN_RELEASE := 1.7
FROZEN_BASE    := $(BUILD)/release_$(FROZEN_RELEASE)/build/scsi_engine

# SHA-256 of each release's own base, from its build of record
# Release 1.1's build kept only the records of its hand-off, whose GDS and netlist are the base's
# 9_final.gds and 9_final.v.
release_sha256_1.1 := \
    9_final.gds=f3f439c69f494427f2cd0baf090de0bf3ed70dc77431f6e5acb32ba5df76fff6 \
    9_final.v=33925e7f4e3a44046d74311d093685a6b97caed558dcc9fa98a9aa27d10a0c34
release_sha256_1.2 := \
    synth/scsi_engine.v=c95236117e180804669b84d7c027b78760bec768beded09cb8d50827bd88d3d2 \
    9_final.def=23dd510bbcbdbddea18a3994a38adefb87447e35cd4a9ba15102c4e72bca7895 \
    9_final.gds=4f02a83c4a10e6c905e0d6ace3bfb5e2ac179d8f7d3dd841fb344a8116fc5cb1
release_sha256_1.3 := \
    synth/scsi_engine.v=95bad6d4fa89b5613968c7740fb72cf4f1686c25d5caaff8d8daa199ecb25b03 \
    9_final.def=3a207f361f81932e40c08864e9a66233107e32b1c21f2ec0af05fd0637d67a08 \
    9_final.gds=31ddd16d1b66633e481c6067c07b5a27dd85e57a06ca76a5b2be8c7e7b1e90e8
release_sha256_1.4 := \
    synth/scsi_engine.v=95bad6d4fa89b5613968c7740fb72cf4f1686c25d5caaff8d8daa199ecb25b03 \
    9_final.def=50985ae0dcbabf3ab3e6fda3d6bbc14e6c7e088bedb2711edc040bbcfb474ee7 \
    9_final.gds=4f1d4c8c531593da0838c784e5d66960009de30c2f7cf6b7662ecc0ba69ca9c5
# Release 1.5's base is release 1.4's layout byte for byte (runs/release_07.rst).
release_sha256_1.5 := $(release_sha256_1.4)
release_sha256_1.6 := \
    synth/scsi_engine.v=52a1d109baf43a6deffda94fbaae2c59db0beb13328cb53ae359c1c005a781e4 \
    9_final.def=71c85aead4d7e7258dde6ce3df99192248ca0e37180795247f4552a9d5de45bf \
    9_final.gds=4bd38091fe1a42fa1eea9bab6154e75873de08afbcd7e39abdfc764c868854f5
release_sha256_1.7 := \
    synth/scsi_engine.v=eb075eb166ce1e548da09201c316d4d6d9b97bb1ade179f4c5fb31f6a3173442 \
    9_final.def=98437ee232d8603d908ae281e2559a681b7a30a538586ded4424b40882aa4645 \
    9_final.gds=ae9055f76bc139a28980f69eaa62407f894ef5a2e2764f18345e0e2e61ab3198
release_sha256_1.8 := \
    synth/scsi_engine.v=afca4665c1a611a128bdaa0a125cd023bdc237d590a138fcc9c740731e62a402 \
    9_final.def=0f5f48d2edd59553ddb7973b12ce679c8c21faf965faf3e66495af6bec9d58e1 \
    9_final.gds=c55d04693b45bd38d35f20f7bdc869b2f65287d52b156242e7238fdb859b3786
