# Bowfin-FEX sign-off configuration

include = "signoff/fex.limits.toml"
design = "design.json"

[files]
synth = "build/fex/synth/fex.v"
def = "build/backend/results/asap7/fex/base/6_final.def"
gds = "build/backend/results/asap7/fex/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macro models
[[macro]]
name = "fakeram7_256x256"
model = ["model/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.core_request", "u_core_registers.core_acknowledge", "u_core_registers.init_active"]
reason = "request and acknowledge levels of the four-phase register handshake, and the core initialization status, each through a two-flop sync_bit in the receiving domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fabric_n"]
to = ["u_reset_sync_fabric.first_stage", "u_reset_sync_fabric.second_stage"]
reason = "asynchronous assertion into the fabric domain's own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_sync_core.first_stage", "u_reset_sync_core.second_stage"]
reason = "asynchronous assertion into the core domain's own two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.core_write", "u_ahb_slave.core_address", "u_ahb_slave.core_write_data"]
reason = "direction, address and write data are held without reset from request to acknowledge, and the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.core_read_data"]
reason = "the core holds its read data without reset until the request falls, and the fabric takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n", "rst_fabric_n"]
reason = "the reset pins reach other registers only through the test-mode bypass of the reset synchronizers, which test_mode holds off in this mode. Synthesis merges the bypass into the reset gating, where case analysis no longer cuts it"

# inputs that the block ignores
[[allow]]
what = "unread_input"
names = ["upd_data[71]", "upd_data[72]", "upd_data[73]", "upd_data[74]", "upd_data[75]", "upd_data[76]", "upd_data[77]", "upd_data[78]", "upd_data[79]"]
reason = "bits 79 to 71 of the update word are reserved and ignored (interface specification, section Update ingress)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer on ahb_htrans[1] alone, so NONSEQ and SEQ act alike and IDLE and BUSY have no effect (interface specification, section Register port)"

# IR drop, fed at the chip bumps over the slice
# Each rail has a 50 um bump array, VSS offset from VDD by -25 um in x and y and the pair centred on the die
# (VDD bump nearest the origin at 42.504, 51.256). A bump is the nine points of its rail's 12 um M9 strap under
# its 16 um pad: 5, 8 and 11 um east of the strap's west edge, and 6 um apart along it. The strap lies 6 um west
# of the pad centre, so all nine points fall in the 8 um where strap and pad overlap.
[power]
sources.VDD = [
  ["M9", 35.504, 45.256], ["M9", 38.504, 45.256], ["M9", 41.504, 45.256], ["M9", 35.504, 51.256], ["M9", 38.504, 51.256], ["M9", 41.504, 51.256], ["M9", 35.504, 57.256], ["M9", 38.504, 57.256], ["M9", 41.504, 57.256],
  ["M9", 85.504, 45.256], ["M9", 88.504, 45.256], ["M9", 91.504, 45.256], ["M9", 85.504, 51.256], ["M9", 88.504, 51.256], ["M9", 91.504, 51.256], ["M9", 85.504, 57.256], ["M9", 88.504, 57.256], ["M9", 91.504, 57.256],
  ["M9", 135.504, 45.256], ["M9", 138.504, 45.256], ["M9", 141.504, 45.256], ["M9", 135.504, 51.256], ["M9", 138.504, 51.256], ["M9", 141.504, 51.256], ["M9", 135.504, 57.256], ["M9", 138.504, 57.256], ["M9", 141.504, 57.256],
  ["M9", 185.504, 45.256], ["M9", 188.504, 45.256], ["M9", 191.504, 45.256], ["M9", 185.504, 51.256], ["M9", 188.504, 51.256], ["M9", 191.504, 51.256], ["M9", 185.504, 57.256], ["M9", 188.504, 57.256], ["M9", 191.504, 57.256],
  ["M9", 35.504, 95.256], ["M9", 38.504, 95.256], ["M9", 41.504, 95.256], ["M9", 35.504, 101.256], ["M9", 38.504, 101.256], ["M9", 41.504, 101.256], ["M9", 35.504, 107.256], ["M9", 38.504, 107.256], ["M9", 41.504, 107.256],
  ["M9", 85.504, 95.256], ["M9", 88.504, 95.256], ["M9", 91.504, 95.256], ["M9", 85.504, 101.256], ["M9", 88.504, 101.256], ["M9", 91.504, 101.256], ["M9", 85.504, 107.256], ["M9", 88.504, 107.256], ["M9", 91.504, 107.256],
  ["M9", 135.504, 95.256], ["M9", 138.504, 95.256], ["M9", 141.504, 95.256], ["M9", 135.504, 101.256], ["M9", 138.504, 101.256], ["M9", 141.504, 101.256], ["M9", 135.504, 107.256], ["M9", 138.504, 107.256], ["M9", 141.504, 107.256],
  ["M9", 185.504, 95.256], ["M9", 188.504, 95.256], ["M9", 191.504, 95.256], ["M9", 185.504, 101.256], ["M9", 188.504, 101.256], ["M9", 191.504, 101.256], ["M9", 185.504, 107.256], ["M9", 188.504, 107.256], ["M9", 191.504, 107.256],
  ["M9", 35.504, 145.256], ["M9", 38.504, 145.256], ["M9", 41.504, 145.256], ["M9", 35.504, 151.256], ["M9", 38.504, 151.256], ["M9", 41.504, 151.256], ["M9", 35.504, 157.256], ["M9", 38.504, 157.256], ["M9", 41.504, 157.256],
  ["M9", 85.504, 145.256], ["M9", 88.504, 145.256], ["M9", 91.504, 145.256], ["M9", 85.504, 151.256], ["M9", 88.504, 151.256], ["M9", 91.504, 151.256], ["M9", 85.504, 157.256], ["M9", 88.504, 157.256], ["M9", 91.504, 157.256],
  ["M9", 135.504, 145.256], ["M9", 138.504, 145.256], ["M9", 141.504, 145.256], ["M9", 135.504, 151.256], ["M9", 138.504, 151.256], ["M9", 141.504, 151.256], ["M9", 135.504, 157.256], ["M9", 138.504, 157.256], ["M9", 141.504, 157.256],
  ["M9", 185.504, 145.256], ["M9", 188.504, 145.256], ["M9", 191.504, 145.256], ["M9", 185.504, 151.256], ["M9", 188.504, 151.256], ["M9", 191.504, 151.256], ["M9", 185.504, 157.256], ["M9", 188.504, 157.256], ["M9", 191.504, 157.256],
  ["M9", 35.504, 195.256], ["M9", 38.504, 195.256], ["M9", 41.504, 195.256], ["M9", 35.504, 201.256], ["M9", 38.504, 201.256], ["M9", 41.504, 201.256], ["M9", 35.504, 207.256], ["M9", 38.504, 207.256], ["M9", 41.504, 207.256],
  ["M9", 85.504, 195.256], ["M9", 88.504, 195.256], ["M9", 91.504, 195.256], ["M9", 85.504, 201.256], ["M9", 88.504, 201.256], ["M9", 91.504, 201.256], ["M9", 85.504, 207.256], ["M9", 88.504, 207.256], ["M9", 91.504, 207.256],
  ["M9", 135.504, 195.256], ["M9", 138.504, 195.256], ["M9", 141.504, 195.256], ["M9", 135.504, 201.256], ["M9", 138.504, 201.256], ["M9", 141.504, 201.256], ["M9", 135.504, 207.256], ["M9", 138.504, 207.256], ["M9", 141.504, 207.256],
  ["M9", 185.504, 195.256], ["M9", 188.504, 195.256], ["M9", 191.504, 195.256], ["M9", 185.504, 201.256], ["M9", 188.504, 201.256], ["M9", 191.504, 201.256], ["M9", 185.504, 207.256], ["M9", 188.504, 207.256], ["M9", 191.504, 207.256],
  ["M9", 35.504, 245.256], ["M9", 38.504, 245.256], ["M9", 41.504, 245.256], ["M9", 35.504, 251.256], ["M9", 38.504, 251.256], ["M9", 41.504, 251.256], ["M9", 35.504, 257.256], ["M9", 38.504, 257.256], ["M9", 41.504, 257.256],
  ["M9", 85.504, 245.256], ["M9", 88.504, 245.256], ["M9", 91.504, 245.256], ["M9", 85.504, 251.256], ["M9", 88.504, 251.256], ["M9", 91.504, 251.256], ["M9", 85.504, 257.256], ["M9", 88.504, 257.256], ["M9", 91.504, 257.256],
  ["M9", 135.504, 245.256], ["M9", 138.504, 245.256], ["M9", 141.504, 245.256], ["M9", 135.504, 251.256], ["M9", 138.504, 251.256], ["M9", 141.504, 251.256], ["M9", 135.504, 257.256], ["M9", 138.504, 257.256], ["M9", 141.504, 257.256],
  ["M9", 185.504, 245.256], ["M9", 188.504, 245.256], ["M9", 191.504, 245.256], ["M9", 185.504, 251.256], ["M9", 188.504, 251.256], ["M9", 191.504, 251.256], ["M9", 185.504, 257.256], ["M9", 188.504, 257.256], ["M9", 191.504, 257.256],
  ["M9", 35.504, 295.256], ["M9", 38.504, 295.256], ["M9", 41.504, 295.256], ["M9", 35.504, 301.256], ["M9", 38.504, 301.256], ["M9", 41.504, 301.256], ["M9", 35.504, 307.256], ["M9", 38.504, 307.256], ["M9", 41.504, 307.256],
  ["M9", 85.504, 295.256], ["M9", 88.504, 295.256], ["M9", 91.504, 295.256], ["M9", 85.504, 301.256], ["M9", 88.504, 301.256], ["M9", 91.504, 301.256], ["M9", 85.504, 307.256], ["M9", 88.504, 307.256], ["M9", 91.504, 307.256],
  ["M9", 135.504, 295.256], ["M9", 138.504, 295.256], ["M9", 141.504, 295.256], ["M9", 135.504, 301.256], ["M9", 138.504, 301.256], ["M9", 141.504, 301.256], ["M9", 135.504, 307.256], ["M9", 138.504, 307.256], ["M9", 141.504, 307.256],
  ["M9", 185.504, 295.256], ["M9", 188.504, 295.256], ["M9", 191.504, 295.256], ["M9", 185.504, 301.256], ["M9", 188.504, 301.256], ["M9", 191.504, 301.256], ["M9", 185.504, 307.256], ["M9", 188.504, 307.256], ["M9", 191.504, 307.256],
]
sources.VSS = [
  ["M9", 10.504, 20.256], ["M9", 13.504, 20.256], ["M9", 16.504, 20.256], ["M9", 10.504, 26.256], ["M9", 13.504, 26.256], ["M9", 16.504, 26.256], ["M9", 10.504, 32.256], ["M9", 13.504, 32.256], ["M9", 16.504, 32.256],
  ["M9", 60.504, 20.256], ["M9", 63.504, 20.256], ["M9", 66.504, 20.256], ["M9", 60.504, 26.256], ["M9", 63.504, 26.256], ["M9", 66.504, 26.256], ["M9", 60.504, 32.256], ["M9", 63.504, 32.256], ["M9", 66.504, 32.256],
  ["M9", 110.504, 20.256], ["M9", 113.504, 20.256], ["M9", 116.504, 20.256], ["M9", 110.504, 26.256], ["M9", 113.504, 26.256], ["M9", 116.504, 26.256], ["M9", 110.504, 32.256], ["M9", 113.504, 32.256], ["M9", 116.504, 32.256],
  ["M9", 160.504, 20.256], ["M9", 163.504, 20.256], ["M9", 166.504, 20.256], ["M9", 160.504, 26.256], ["M9", 163.504, 26.256], ["M9", 166.504, 26.256], ["M9", 160.504, 32.256], ["M9", 163.504, 32.256], ["M9", 166.504, 32.256],
  ["M9", 210.504, 20.256], ["M9", 213.504, 20.256], ["M9", 216.504, 20.256], ["M9", 210.504, 26.256], ["M9", 213.504, 26.256], ["M9", 216.504, 26.256], ["M9", 210.504, 32.256], ["M9", 213.504, 32.256], ["M9", 216.504, 32.256],
  ["M9", 10.504, 70.256], ["M9", 13.504, 70.256], ["M9", 16.504, 70.256], ["M9", 10.504, 76.256], ["M9", 13.504, 76.256], ["M9", 16.504, 76.256], ["M9", 10.504, 82.256], ["M9", 13.504, 82.256], ["M9", 16.504, 82.256],
  ["M9", 60.504, 70.256], ["M9", 63.504, 70.256], ["M9", 66.504, 70.256], ["M9", 60.504, 76.256], ["M9", 63.504, 76.256], ["M9", 66.504, 76.256], ["M9", 60.504, 82.256], ["M9", 63.504, 82.256], ["M9", 66.504, 82.256],
  ["M9", 110.504, 70.256], ["M9", 113.504, 70.256], ["M9", 116.504, 70.256], ["M9", 110.504, 76.256], ["M9", 113.504, 76.256], ["M9", 116.504, 76.256], ["M9", 110.504, 82.256], ["M9", 113.504, 82.256], ["M9", 116.504, 82.256],
  ["M9", 160.504, 70.256], ["M9", 163.504, 70.256], ["M9", 166.504, 70.256], ["M9", 160.504, 76.256], ["M9", 163.504, 76.256], ["M9", 166.504, 76.256], ["M9", 160.504, 82.256], ["M9", 163.504, 82.256], ["M9", 166.504, 82.256],
  ["M9", 210.504, 70.256], ["M9", 213.504, 70.256], ["M9", 216.504, 70.256], ["M9", 210.504, 76.256], ["M9", 213.504, 76.256], ["M9", 216.504, 76.256], ["M9", 210.504, 82.256], ["M9", 213.504, 82.256], ["M9", 216.504, 82.256],
  ["M9", 10.504, 120.256], ["M9", 13.504, 120.256], ["M9", 16.504, 120.256], ["M9", 10.504, 126.256], ["M9", 13.504, 126.256], ["M9", 16.504, 126.256], ["M9", 10.504, 132.256], ["M9", 13.504, 132.256], ["M9", 16.504, 132.256],
  ["M9", 60.504, 120.256], ["M9", 63.504, 120.256], ["M9", 66.504, 120.256], ["M9", 60.504, 126.256], ["M9", 63.504, 126.256], ["M9", 66.504, 126.256], ["M9", 60.504, 132.256], ["M9", 63.504, 132.256], ["M9", 66.504, 132.256],
  ["M9", 110.504, 120.256], ["M9", 113.504, 120.256], ["M9", 116.504, 120.256], ["M9", 110.504, 126.256], ["M9", 113.504, 126.256], ["M9", 116.504, 126.256], ["M9", 110.504, 132.256], ["M9", 113.504, 132.256], ["M9", 116.504, 132.256],
  ["M9", 160.504, 120.256], ["M9", 163.504, 120.256], ["M9", 166.504, 120.256], ["M9", 160.504, 126.256], ["M9", 163.504, 126.256], ["M9", 166.504, 126.256], ["M9", 160.504, 132.256], ["M9", 163.504, 132.256], ["M9", 166.504, 132.256],
  ["M9", 210.504, 120.256], ["M9", 213.504, 120.256], ["M9", 216.504, 120.256], ["M9", 210.504, 126.256], ["M9", 213.504, 126.256], ["M9", 216.504, 126.256], ["M9", 210.504, 132.256], ["M9", 213.504, 132.256], ["M9", 216.504, 132.256],
  ["M9", 10.504, 170.256], ["M9", 13.504, 170.256], ["M9", 16.504, 170.256], ["M9", 10.504, 176.256], ["M9", 13.504, 176.256], ["M9", 16.504, 176.256], ["M9", 10.504, 182.256], ["M9", 13.504, 182.256], ["M9", 16.504, 182.256],
  ["M9", 60.504, 170.256], ["M9", 63.504, 170.256], ["M9", 66.504, 170.256], ["M9", 60.504, 176.256], ["M9", 63.504, 176.256], ["M9", 66.504, 176.256], ["M9", 60.504, 182.256], ["M9", 63.504, 182.256], ["M9", 66.504, 182.256],
  ["M9", 110.504, 170.256], ["M9", 113.504, 170.256], ["M9", 116.504, 170.256], ["M9", 110.504, 176.256], ["M9", 113.504, 176.256], ["M9", 116.504, 176.256], ["M9", 110.504, 182.256], ["M9", 113.504, 182.256], ["M9", 116.504, 182.256],
  ["M9", 160.504, 170.256], ["M9", 163.504, 170.256], ["M9", 166.504, 170.256], ["M9", 160.504, 176.256], ["M9", 163.504, 176.256], ["M9", 166.504, 176.256], ["M9", 160.504, 182.256], ["M9", 163.504, 182.256], ["M9", 166.504, 182.256],
  ["M9", 210.504, 170.256], ["M9", 213.504, 170.256], ["M9", 216.504, 170.256], ["M9", 210.504, 176.256], ["M9", 213.504, 176.256], ["M9", 216.504, 176.256], ["M9", 210.504, 182.256], ["M9", 213.504, 182.256], ["M9", 216.504, 182.256],
  ["M9", 10.504, 220.256], ["M9", 13.504, 220.256], ["M9", 16.504, 220.256], ["M9", 10.504, 226.256], ["M9", 13.504, 226.256], ["M9", 16.504, 226.256], ["M9", 10.504, 232.256], ["M9", 13.504, 232.256], ["M9", 16.504, 232.256],
  ["M9", 60.504, 220.256], ["M9", 63.504, 220.256], ["M9", 66.504, 220.256], ["M9", 60.504, 226.256], ["M9", 63.504, 226.256], ["M9", 66.504, 226.256], ["M9", 60.504, 232.256], ["M9", 63.504, 232.256], ["M9", 66.504, 232.256],
  ["M9", 110.504, 220.256], ["M9", 113.504, 220.256], ["M9", 116.504, 220.256], ["M9", 110.504, 226.256], ["M9", 113.504, 226.256], ["M9", 116.504, 226.256], ["M9", 110.504, 232.256], ["M9", 113.504, 232.256], ["M9", 116.504, 232.256],
  ["M9", 160.504, 220.256], ["M9", 163.504, 220.256], ["M9", 166.504, 220.256], ["M9", 160.504, 226.256], ["M9", 163.504, 226.256], ["M9", 166.504, 226.256], ["M9", 160.504, 232.256], ["M9", 163.504, 232.256], ["M9", 166.504, 232.256],
  ["M9", 210.504, 220.256], ["M9", 213.504, 220.256], ["M9", 216.504, 220.256], ["M9", 210.504, 226.256], ["M9", 213.504, 226.256], ["M9", 216.504, 226.256], ["M9", 210.504, 232.256], ["M9", 213.504, 232.256], ["M9", 216.504, 232.256],
  ["M9", 10.504, 270.256], ["M9", 13.504, 270.256], ["M9", 16.504, 270.256], ["M9", 10.504, 276.256], ["M9", 13.504, 276.256], ["M9", 16.504, 276.256], ["M9", 10.504, 282.256], ["M9", 13.504, 282.256], ["M9", 16.504, 282.256],
  ["M9", 60.504, 270.256], ["M9", 63.504, 270.256], ["M9", 66.504, 270.256], ["M9", 60.504, 276.256], ["M9", 63.504, 276.256], ["M9", 66.504, 276.256], ["M9", 60.504, 282.256], ["M9", 63.504, 282.256], ["M9", 66.504, 282.256],
  ["M9", 110.504, 270.256], ["M9", 113.504, 270.256], ["M9", 116.504, 270.256], ["M9", 110.504, 276.256], ["M9", 113.504, 276.256], ["M9", 116.504, 276.256], ["M9", 110.504, 282.256], ["M9", 113.504, 282.256], ["M9", 116.504, 282.256],
  ["M9", 160.504, 270.256], ["M9", 163.504, 270.256], ["M9", 166.504, 270.256], ["M9", 160.504, 276.256], ["M9", 163.504, 276.256], ["M9", 166.504, 276.256], ["M9", 160.504, 282.256], ["M9", 163.504, 282.256], ["M9", 166.504, 282.256],
  ["M9", 210.504, 270.256], ["M9", 213.504, 270.256], ["M9", 216.504, 270.256], ["M9", 210.504, 276.256], ["M9", 213.504, 276.256], ["M9", 216.504, 276.256], ["M9", 210.504, 282.256], ["M9", 213.504, 282.256], ["M9", 216.504, 282.256],
  ["M9", 10.504, 320.256], ["M9", 13.504, 320.256], ["M9", 16.504, 320.256], ["M9", 10.504, 326.256], ["M9", 13.504, 326.256], ["M9", 16.504, 326.256], ["M9", 10.504, 332.256], ["M9", 13.504, 332.256], ["M9", 16.504, 332.256],
  ["M9", 60.504, 320.256], ["M9", 63.504, 320.256], ["M9", 66.504, 320.256], ["M9", 60.504, 326.256], ["M9", 63.504, 326.256], ["M9", 66.504, 326.256], ["M9", 60.504, 332.256], ["M9", 63.504, 332.256], ["M9", 66.504, 332.256],
  ["M9", 110.504, 320.256], ["M9", 113.504, 320.256], ["M9", 116.504, 320.256], ["M9", 110.504, 326.256], ["M9", 113.504, 326.256], ["M9", 116.504, 326.256], ["M9", 110.504, 332.256], ["M9", 113.504, 332.256], ["M9", 116.504, 332.256],
  ["M9", 160.504, 320.256], ["M9", 163.504, 320.256], ["M9", 166.504, 320.256], ["M9", 160.504, 326.256], ["M9", 163.504, 326.256], ["M9", 166.504, 326.256], ["M9", 160.504, 332.256], ["M9", 163.504, 332.256], ["M9", 166.504, 332.256],
  ["M9", 210.504, 320.256], ["M9", 213.504, 320.256], ["M9", 216.504, 320.256], ["M9", 210.504, 326.256], ["M9", 213.504, 326.256], ["M9", 216.504, 326.256], ["M9", 210.504, 332.256], ["M9", 213.504, 332.256], ["M9", 216.504, 332.256],
]
