# Bowfin-FEX sign-off configuration

include = "signoff/fex.limits.toml"
design = "design.json"

[files]
synth = "build/fex/synth/fex.v"
def = "build/backend/results/asap7/fex/eco/6_final.def"
gds = "build/backend/results/asap7/fex/eco/6_final.gds"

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
# (VDD bump nearest the origin at 42.504, 51.256). A bump is the nine points of its rail's 12 um M9 strap that
# lie under its 16 um pad, 4 um apart across the strap and 6 um apart along it.
[power]
sources.VDD = [
  ["M9", 38.504, 45.256], ["M9", 42.504, 45.256], ["M9", 46.504, 45.256], ["M9", 38.504, 51.256], ["M9", 42.504, 51.256], ["M9", 46.504, 51.256], ["M9", 38.504, 57.256], ["M9", 42.504, 57.256], ["M9", 46.504, 57.256],
  ["M9", 88.504, 45.256], ["M9", 92.504, 45.256], ["M9", 96.504, 45.256], ["M9", 88.504, 51.256], ["M9", 92.504, 51.256], ["M9", 96.504, 51.256], ["M9", 88.504, 57.256], ["M9", 92.504, 57.256], ["M9", 96.504, 57.256],
  ["M9", 138.504, 45.256], ["M9", 142.504, 45.256], ["M9", 146.504, 45.256], ["M9", 138.504, 51.256], ["M9", 142.504, 51.256], ["M9", 146.504, 51.256], ["M9", 138.504, 57.256], ["M9", 142.504, 57.256], ["M9", 146.504, 57.256],
  ["M9", 188.504, 45.256], ["M9", 192.504, 45.256], ["M9", 196.504, 45.256], ["M9", 188.504, 51.256], ["M9", 192.504, 51.256], ["M9", 196.504, 51.256], ["M9", 188.504, 57.256], ["M9", 192.504, 57.256], ["M9", 196.504, 57.256],
  ["M9", 38.504, 95.256], ["M9", 42.504, 95.256], ["M9", 46.504, 95.256], ["M9", 38.504, 101.256], ["M9", 42.504, 101.256], ["M9", 46.504, 101.256], ["M9", 38.504, 107.256], ["M9", 42.504, 107.256], ["M9", 46.504, 107.256],
  ["M9", 88.504, 95.256], ["M9", 92.504, 95.256], ["M9", 96.504, 95.256], ["M9", 88.504, 101.256], ["M9", 92.504, 101.256], ["M9", 96.504, 101.256], ["M9", 88.504, 107.256], ["M9", 92.504, 107.256], ["M9", 96.504, 107.256],
  ["M9", 138.504, 95.256], ["M9", 142.504, 95.256], ["M9", 146.504, 95.256], ["M9", 138.504, 101.256], ["M9", 142.504, 101.256], ["M9", 146.504, 101.256], ["M9", 138.504, 107.256], ["M9", 142.504, 107.256], ["M9", 146.504, 107.256],
  ["M9", 188.504, 95.256], ["M9", 192.504, 95.256], ["M9", 196.504, 95.256], ["M9", 188.504, 101.256], ["M9", 192.504, 101.256], ["M9", 196.504, 101.256], ["M9", 188.504, 107.256], ["M9", 192.504, 107.256], ["M9", 196.504, 107.256],
  ["M9", 38.504, 145.256], ["M9", 42.504, 145.256], ["M9", 46.504, 145.256], ["M9", 38.504, 151.256], ["M9", 42.504, 151.256], ["M9", 46.504, 151.256], ["M9", 38.504, 157.256], ["M9", 42.504, 157.256], ["M9", 46.504, 157.256],
  ["M9", 88.504, 145.256], ["M9", 92.504, 145.256], ["M9", 96.504, 145.256], ["M9", 88.504, 151.256], ["M9", 92.504, 151.256], ["M9", 96.504, 151.256], ["M9", 88.504, 157.256], ["M9", 92.504, 157.256], ["M9", 96.504, 157.256],
  ["M9", 138.504, 145.256], ["M9", 142.504, 145.256], ["M9", 146.504, 145.256], ["M9", 138.504, 151.256], ["M9", 142.504, 151.256], ["M9", 146.504, 151.256], ["M9", 138.504, 157.256], ["M9", 142.504, 157.256], ["M9", 146.504, 157.256],
  ["M9", 188.504, 145.256], ["M9", 192.504, 145.256], ["M9", 196.504, 145.256], ["M9", 188.504, 151.256], ["M9", 192.504, 151.256], ["M9", 196.504, 151.256], ["M9", 188.504, 157.256], ["M9", 192.504, 157.256], ["M9", 196.504, 157.256],
  ["M9", 38.504, 195.256], ["M9", 42.504, 195.256], ["M9", 46.504, 195.256], ["M9", 38.504, 201.256], ["M9", 42.504, 201.256], ["M9", 46.504, 201.256], ["M9", 38.504, 207.256], ["M9", 42.504, 207.256], ["M9", 46.504, 207.256],
  ["M9", 88.504, 195.256], ["M9", 92.504, 195.256], ["M9", 96.504, 195.256], ["M9", 88.504, 201.256], ["M9", 92.504, 201.256], ["M9", 96.504, 201.256], ["M9", 88.504, 207.256], ["M9", 92.504, 207.256], ["M9", 96.504, 207.256],
  ["M9", 138.504, 195.256], ["M9", 142.504, 195.256], ["M9", 146.504, 195.256], ["M9", 138.504, 201.256], ["M9", 142.504, 201.256], ["M9", 146.504, 201.256], ["M9", 138.504, 207.256], ["M9", 142.504, 207.256], ["M9", 146.504, 207.256],
  ["M9", 188.504, 195.256], ["M9", 192.504, 195.256], ["M9", 196.504, 195.256], ["M9", 188.504, 201.256], ["M9", 192.504, 201.256], ["M9", 196.504, 201.256], ["M9", 188.504, 207.256], ["M9", 192.504, 207.256], ["M9", 196.504, 207.256],
  ["M9", 38.504, 245.256], ["M9", 42.504, 245.256], ["M9", 46.504, 245.256], ["M9", 38.504, 251.256], ["M9", 42.504, 251.256], ["M9", 46.504, 251.256], ["M9", 38.504, 257.256], ["M9", 42.504, 257.256], ["M9", 46.504, 257.256],
  ["M9", 88.504, 245.256], ["M9", 92.504, 245.256], ["M9", 96.504, 245.256], ["M9", 88.504, 251.256], ["M9", 92.504, 251.256], ["M9", 96.504, 251.256], ["M9", 88.504, 257.256], ["M9", 92.504, 257.256], ["M9", 96.504, 257.256],
  ["M9", 138.504, 245.256], ["M9", 142.504, 245.256], ["M9", 146.504, 245.256], ["M9", 138.504, 251.256], ["M9", 142.504, 251.256], ["M9", 146.504, 251.256], ["M9", 138.504, 257.256], ["M9", 142.504, 257.256], ["M9", 146.504, 257.256],
  ["M9", 188.504, 245.256], ["M9", 192.504, 245.256], ["M9", 196.504, 245.256], ["M9", 188.504, 251.256], ["M9", 192.504, 251.256], ["M9", 196.504, 251.256], ["M9", 188.504, 257.256], ["M9", 192.504, 257.256], ["M9", 196.504, 257.256],
  ["M9", 38.504, 295.256], ["M9", 42.504, 295.256], ["M9", 46.504, 295.256], ["M9", 38.504, 301.256], ["M9", 42.504, 301.256], ["M9", 46.504, 301.256], ["M9", 38.504, 307.256], ["M9", 42.504, 307.256], ["M9", 46.504, 307.256],
  ["M9", 88.504, 295.256], ["M9", 92.504, 295.256], ["M9", 96.504, 295.256], ["M9", 88.504, 301.256], ["M9", 92.504, 301.256], ["M9", 96.504, 301.256], ["M9", 88.504, 307.256], ["M9", 92.504, 307.256], ["M9", 96.504, 307.256],
  ["M9", 138.504, 295.256], ["M9", 142.504, 295.256], ["M9", 146.504, 295.256], ["M9", 138.504, 301.256], ["M9", 142.504, 301.256], ["M9", 146.504, 301.256], ["M9", 138.504, 307.256], ["M9", 142.504, 307.256], ["M9", 146.504, 307.256],
  ["M9", 188.504, 295.256], ["M9", 192.504, 295.256], ["M9", 196.504, 295.256], ["M9", 188.504, 301.256], ["M9", 192.504, 301.256], ["M9", 196.504, 301.256], ["M9", 188.504, 307.256], ["M9", 192.504, 307.256], ["M9", 196.504, 307.256],
]
sources.VSS = [
  ["M9", 13.504, 20.256], ["M9", 17.504, 20.256], ["M9", 21.504, 20.256], ["M9", 13.504, 26.256], ["M9", 17.504, 26.256], ["M9", 21.504, 26.256], ["M9", 13.504, 32.256], ["M9", 17.504, 32.256], ["M9", 21.504, 32.256],
  ["M9", 63.504, 20.256], ["M9", 67.504, 20.256], ["M9", 71.504, 20.256], ["M9", 63.504, 26.256], ["M9", 67.504, 26.256], ["M9", 71.504, 26.256], ["M9", 63.504, 32.256], ["M9", 67.504, 32.256], ["M9", 71.504, 32.256],
  ["M9", 113.504, 20.256], ["M9", 117.504, 20.256], ["M9", 121.504, 20.256], ["M9", 113.504, 26.256], ["M9", 117.504, 26.256], ["M9", 121.504, 26.256], ["M9", 113.504, 32.256], ["M9", 117.504, 32.256], ["M9", 121.504, 32.256],
  ["M9", 163.504, 20.256], ["M9", 167.504, 20.256], ["M9", 171.504, 20.256], ["M9", 163.504, 26.256], ["M9", 167.504, 26.256], ["M9", 171.504, 26.256], ["M9", 163.504, 32.256], ["M9", 167.504, 32.256], ["M9", 171.504, 32.256],
  ["M9", 213.504, 20.256], ["M9", 217.504, 20.256], ["M9", 221.504, 20.256], ["M9", 213.504, 26.256], ["M9", 217.504, 26.256], ["M9", 221.504, 26.256], ["M9", 213.504, 32.256], ["M9", 217.504, 32.256], ["M9", 221.504, 32.256],
  ["M9", 13.504, 70.256], ["M9", 17.504, 70.256], ["M9", 21.504, 70.256], ["M9", 13.504, 76.256], ["M9", 17.504, 76.256], ["M9", 21.504, 76.256], ["M9", 13.504, 82.256], ["M9", 17.504, 82.256], ["M9", 21.504, 82.256],
  ["M9", 63.504, 70.256], ["M9", 67.504, 70.256], ["M9", 71.504, 70.256], ["M9", 63.504, 76.256], ["M9", 67.504, 76.256], ["M9", 71.504, 76.256], ["M9", 63.504, 82.256], ["M9", 67.504, 82.256], ["M9", 71.504, 82.256],
  ["M9", 113.504, 70.256], ["M9", 117.504, 70.256], ["M9", 121.504, 70.256], ["M9", 113.504, 76.256], ["M9", 117.504, 76.256], ["M9", 121.504, 76.256], ["M9", 113.504, 82.256], ["M9", 117.504, 82.256], ["M9", 121.504, 82.256],
  ["M9", 163.504, 70.256], ["M9", 167.504, 70.256], ["M9", 171.504, 70.256], ["M9", 163.504, 76.256], ["M9", 167.504, 76.256], ["M9", 171.504, 76.256], ["M9", 163.504, 82.256], ["M9", 167.504, 82.256], ["M9", 171.504, 82.256],
  ["M9", 213.504, 70.256], ["M9", 217.504, 70.256], ["M9", 221.504, 70.256], ["M9", 213.504, 76.256], ["M9", 217.504, 76.256], ["M9", 221.504, 76.256], ["M9", 213.504, 82.256], ["M9", 217.504, 82.256], ["M9", 221.504, 82.256],
  ["M9", 13.504, 120.256], ["M9", 17.504, 120.256], ["M9", 21.504, 120.256], ["M9", 13.504, 126.256], ["M9", 17.504, 126.256], ["M9", 21.504, 126.256], ["M9", 13.504, 132.256], ["M9", 17.504, 132.256], ["M9", 21.504, 132.256],
  ["M9", 63.504, 120.256], ["M9", 67.504, 120.256], ["M9", 71.504, 120.256], ["M9", 63.504, 126.256], ["M9", 67.504, 126.256], ["M9", 71.504, 126.256], ["M9", 63.504, 132.256], ["M9", 67.504, 132.256], ["M9", 71.504, 132.256],
  ["M9", 113.504, 120.256], ["M9", 117.504, 120.256], ["M9", 121.504, 120.256], ["M9", 113.504, 126.256], ["M9", 117.504, 126.256], ["M9", 121.504, 126.256], ["M9", 113.504, 132.256], ["M9", 117.504, 132.256], ["M9", 121.504, 132.256],
  ["M9", 163.504, 120.256], ["M9", 167.504, 120.256], ["M9", 171.504, 120.256], ["M9", 163.504, 126.256], ["M9", 167.504, 126.256], ["M9", 171.504, 126.256], ["M9", 163.504, 132.256], ["M9", 167.504, 132.256], ["M9", 171.504, 132.256],
  ["M9", 213.504, 120.256], ["M9", 217.504, 120.256], ["M9", 221.504, 120.256], ["M9", 213.504, 126.256], ["M9", 217.504, 126.256], ["M9", 221.504, 126.256], ["M9", 213.504, 132.256], ["M9", 217.504, 132.256], ["M9", 221.504, 132.256],
  ["M9", 13.504, 170.256], ["M9", 17.504, 170.256], ["M9", 21.504, 170.256], ["M9", 13.504, 176.256], ["M9", 17.504, 176.256], ["M9", 21.504, 176.256], ["M9", 13.504, 182.256], ["M9", 17.504, 182.256], ["M9", 21.504, 182.256],
  ["M9", 63.504, 170.256], ["M9", 67.504, 170.256], ["M9", 71.504, 170.256], ["M9", 63.504, 176.256], ["M9", 67.504, 176.256], ["M9", 71.504, 176.256], ["M9", 63.504, 182.256], ["M9", 67.504, 182.256], ["M9", 71.504, 182.256],
  ["M9", 113.504, 170.256], ["M9", 117.504, 170.256], ["M9", 121.504, 170.256], ["M9", 113.504, 176.256], ["M9", 117.504, 176.256], ["M9", 121.504, 176.256], ["M9", 113.504, 182.256], ["M9", 117.504, 182.256], ["M9", 121.504, 182.256],
  ["M9", 163.504, 170.256], ["M9", 167.504, 170.256], ["M9", 171.504, 170.256], ["M9", 163.504, 176.256], ["M9", 167.504, 176.256], ["M9", 171.504, 176.256], ["M9", 163.504, 182.256], ["M9", 167.504, 182.256], ["M9", 171.504, 182.256],
  ["M9", 213.504, 170.256], ["M9", 217.504, 170.256], ["M9", 221.504, 170.256], ["M9", 213.504, 176.256], ["M9", 217.504, 176.256], ["M9", 221.504, 176.256], ["M9", 213.504, 182.256], ["M9", 217.504, 182.256], ["M9", 221.504, 182.256],
  ["M9", 13.504, 220.256], ["M9", 17.504, 220.256], ["M9", 21.504, 220.256], ["M9", 13.504, 226.256], ["M9", 17.504, 226.256], ["M9", 21.504, 226.256], ["M9", 13.504, 232.256], ["M9", 17.504, 232.256], ["M9", 21.504, 232.256],
  ["M9", 63.504, 220.256], ["M9", 67.504, 220.256], ["M9", 71.504, 220.256], ["M9", 63.504, 226.256], ["M9", 67.504, 226.256], ["M9", 71.504, 226.256], ["M9", 63.504, 232.256], ["M9", 67.504, 232.256], ["M9", 71.504, 232.256],
  ["M9", 113.504, 220.256], ["M9", 117.504, 220.256], ["M9", 121.504, 220.256], ["M9", 113.504, 226.256], ["M9", 117.504, 226.256], ["M9", 121.504, 226.256], ["M9", 113.504, 232.256], ["M9", 117.504, 232.256], ["M9", 121.504, 232.256],
  ["M9", 163.504, 220.256], ["M9", 167.504, 220.256], ["M9", 171.504, 220.256], ["M9", 163.504, 226.256], ["M9", 167.504, 226.256], ["M9", 171.504, 226.256], ["M9", 163.504, 232.256], ["M9", 167.504, 232.256], ["M9", 171.504, 232.256],
  ["M9", 213.504, 220.256], ["M9", 217.504, 220.256], ["M9", 221.504, 220.256], ["M9", 213.504, 226.256], ["M9", 217.504, 226.256], ["M9", 221.504, 226.256], ["M9", 213.504, 232.256], ["M9", 217.504, 232.256], ["M9", 221.504, 232.256],
  ["M9", 13.504, 270.256], ["M9", 17.504, 270.256], ["M9", 21.504, 270.256], ["M9", 13.504, 276.256], ["M9", 17.504, 276.256], ["M9", 21.504, 276.256], ["M9", 13.504, 282.256], ["M9", 17.504, 282.256], ["M9", 21.504, 282.256],
  ["M9", 63.504, 270.256], ["M9", 67.504, 270.256], ["M9", 71.504, 270.256], ["M9", 63.504, 276.256], ["M9", 67.504, 276.256], ["M9", 71.504, 276.256], ["M9", 63.504, 282.256], ["M9", 67.504, 282.256], ["M9", 71.504, 282.256],
  ["M9", 113.504, 270.256], ["M9", 117.504, 270.256], ["M9", 121.504, 270.256], ["M9", 113.504, 276.256], ["M9", 117.504, 276.256], ["M9", 121.504, 276.256], ["M9", 113.504, 282.256], ["M9", 117.504, 282.256], ["M9", 121.504, 282.256],
  ["M9", 163.504, 270.256], ["M9", 167.504, 270.256], ["M9", 171.504, 270.256], ["M9", 163.504, 276.256], ["M9", 167.504, 276.256], ["M9", 171.504, 276.256], ["M9", 163.504, 282.256], ["M9", 167.504, 282.256], ["M9", 171.504, 282.256],
  ["M9", 213.504, 270.256], ["M9", 217.504, 270.256], ["M9", 221.504, 270.256], ["M9", 213.504, 276.256], ["M9", 217.504, 276.256], ["M9", 221.504, 276.256], ["M9", 213.504, 282.256], ["M9", 217.504, 282.256], ["M9", 221.504, 282.256],
  ["M9", 13.504, 320.256], ["M9", 17.504, 320.256], ["M9", 21.504, 320.256], ["M9", 13.504, 326.256], ["M9", 17.504, 326.256], ["M9", 21.504, 326.256], ["M9", 13.504, 332.256], ["M9", 17.504, 332.256], ["M9", 21.504, 332.256],
  ["M9", 63.504, 320.256], ["M9", 67.504, 320.256], ["M9", 71.504, 320.256], ["M9", 63.504, 326.256], ["M9", 67.504, 326.256], ["M9", 71.504, 326.256], ["M9", 63.504, 332.256], ["M9", 67.504, 332.256], ["M9", 71.504, 332.256],
  ["M9", 113.504, 320.256], ["M9", 117.504, 320.256], ["M9", 121.504, 320.256], ["M9", 113.504, 326.256], ["M9", 117.504, 326.256], ["M9", 121.504, 326.256], ["M9", 113.504, 332.256], ["M9", 117.504, 332.256], ["M9", 121.504, 332.256],
  ["M9", 163.504, 320.256], ["M9", 167.504, 320.256], ["M9", 171.504, 320.256], ["M9", 163.504, 326.256], ["M9", 167.504, 326.256], ["M9", 171.504, 326.256], ["M9", 163.504, 332.256], ["M9", 167.504, 332.256], ["M9", 171.504, 332.256],
  ["M9", 213.504, 320.256], ["M9", 217.504, 320.256], ["M9", 221.504, 320.256], ["M9", 213.504, 326.256], ["M9", 217.504, 326.256], ["M9", 221.504, 326.256], ["M9", 213.504, 332.256], ["M9", 217.504, 332.256], ["M9", 221.504, 332.256],
]
