include = "signoff/saimaa_sdm.limits.toml"
design = "designs/saimaa_sdm.json"

# the tile's views; -D tile_views=build/saimaa_sdm/placeholder times an early run against the placeholder
[vars]
tile_views = "build/sdm_tile/results"

[files]
synth = "build/saimaa_sdm/results/1_2_yosys.v"
odb = "build/saimaa_sdm/results/6_final.odb"
gds = "build/saimaa_sdm/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saimaa_sdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saimaa_sdm.shift.sdc"]

[[macro]]
name = "sdm_tile"
lef = "$tile_views/sdm_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/sdm_tile_slow.lib", typical = "$tile_views/sdm_tile_typical.lib", fast = "$tile_views/sdm_tile_fast.lib" }

[[macro]]
name = "fakeram7_256x32"

# ports that the specification's limits leave out: scan ports, clocks and resets, and the shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"

# clock-domain crossings (specification: Resets, Configuration crossing)
[[crossing]]
scheme = "synchroniser"
from = ["config_crossing.acknowledge", "config_crossing.change", "config_crossing.request", "status_crossing.acknowledge", "status_crossing.request"]
reason = "the levels of the configuration and status handshakes, each through a two-stage sdm_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["core_reset.first", "core_reset.second", "east_reset.first", "east_reset.second"]
reason = "rst_n enters the core and egress reset synchronizers, asserted asynchronously, released after two clk edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["apb_reset.first", "apb_reset.second"]
reason = "presetn enters the APB reset synchronizer, asserted asynchronously, released after two pclk edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_reset.second", "core_reset.second"]
reason = "each side sees the other's synchronized reset through a synchronizer of its own, to abandon an exchange"

[[crossing]]
scheme = "qualified"
from = ["status_crossing.held"]
to = ["status_crossing.stage"]
reason = "status snapshot, which changes only in the clk cycle of a snapshot and is left as it is by a core reset; the pclk side captures it after it sees the synchronized acknowledge, and publishes no capture made while it sees a core reset"

[[crossing]]
scheme = "qualified"
from = ["config_crossing.copy_frequency", "config_crossing.copy_enable", "config_crossing.copy_delay"]
to = ["config_crossing.frequency", "config_crossing.enable", "config_crossing.delay"]
reason = "the committed copy, frozen on the pclk side; the core captures it after it sees the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches its four chains by placement"

# The supplies are fed from a bump array of 30 um pitch whose columns alternate between VDD and VSS, so each
# rail has a bump every 30 um along a column and every 60 um across. Each bump lands on the M9 strap of its
# net below a 16 um pad, taken as three points 6 um apart. scripts/bumps.py writes the lists from the die and
# the bump pitch, and its --check option compares them.
[power]
sources.VDD = [
  ["M9", 10.0, 6.0], ["M9", 10.0, 12.0], ["M9", 10.0, 18.0], ["M9", 10.0, 36.0], ["M9", 10.0, 42.0],
  ["M9", 10.0, 48.0], ["M9", 10.0, 66.0], ["M9", 10.0, 72.0], ["M9", 10.0, 78.0], ["M9", 10.0, 96.0],
  ["M9", 10.0, 102.0], ["M9", 10.0, 108.0], ["M9", 10.0, 126.0], ["M9", 10.0, 132.0], ["M9", 10.0, 138.0],
  ["M9", 70.0, 6.0], ["M9", 70.0, 12.0], ["M9", 70.0, 18.0], ["M9", 70.0, 36.0], ["M9", 70.0, 42.0],
  ["M9", 70.0, 48.0], ["M9", 70.0, 66.0], ["M9", 70.0, 72.0], ["M9", 70.0, 78.0], ["M9", 70.0, 96.0],
  ["M9", 70.0, 102.0], ["M9", 70.0, 108.0], ["M9", 70.0, 126.0], ["M9", 70.0, 132.0], ["M9", 70.0, 138.0],
  ["M9", 130.0, 6.0], ["M9", 130.0, 12.0], ["M9", 130.0, 18.0], ["M9", 130.0, 36.0], ["M9", 130.0, 42.0],
  ["M9", 130.0, 48.0], ["M9", 130.0, 66.0], ["M9", 130.0, 72.0], ["M9", 130.0, 78.0], ["M9", 130.0, 96.0],
  ["M9", 130.0, 102.0], ["M9", 130.0, 108.0], ["M9", 130.0, 126.0], ["M9", 130.0, 132.0], ["M9", 130.0, 138.0],
  ["M9", 190.0, 6.0], ["M9", 190.0, 12.0], ["M9", 190.0, 18.0], ["M9", 190.0, 36.0], ["M9", 190.0, 42.0],
  ["M9", 190.0, 48.0], ["M9", 190.0, 66.0], ["M9", 190.0, 72.0], ["M9", 190.0, 78.0], ["M9", 190.0, 96.0],
  ["M9", 190.0, 102.0], ["M9", 190.0, 108.0], ["M9", 190.0, 126.0], ["M9", 190.0, 132.0], ["M9", 190.0, 138.0],
  ["M9", 250.0, 6.0], ["M9", 250.0, 12.0], ["M9", 250.0, 18.0], ["M9", 250.0, 36.0], ["M9", 250.0, 42.0],
  ["M9", 250.0, 48.0], ["M9", 250.0, 66.0], ["M9", 250.0, 72.0], ["M9", 250.0, 78.0], ["M9", 250.0, 96.0],
  ["M9", 250.0, 102.0], ["M9", 250.0, 108.0], ["M9", 250.0, 126.0], ["M9", 250.0, 132.0], ["M9", 250.0, 138.0],
  ["M9", 310.0, 6.0], ["M9", 310.0, 12.0], ["M9", 310.0, 18.0], ["M9", 310.0, 36.0], ["M9", 310.0, 42.0],
  ["M9", 310.0, 48.0], ["M9", 310.0, 66.0], ["M9", 310.0, 72.0], ["M9", 310.0, 78.0], ["M9", 310.0, 96.0],
  ["M9", 310.0, 102.0], ["M9", 310.0, 108.0], ["M9", 310.0, 126.0], ["M9", 310.0, 132.0], ["M9", 310.0, 138.0],
  ["M9", 370.0, 6.0], ["M9", 370.0, 12.0], ["M9", 370.0, 18.0], ["M9", 370.0, 36.0], ["M9", 370.0, 42.0],
  ["M9", 370.0, 48.0], ["M9", 370.0, 66.0], ["M9", 370.0, 72.0], ["M9", 370.0, 78.0], ["M9", 370.0, 96.0],
  ["M9", 370.0, 102.0], ["M9", 370.0, 108.0], ["M9", 370.0, 126.0], ["M9", 370.0, 132.0], ["M9", 370.0, 138.0],
  ["M9", 430.0, 6.0], ["M9", 430.0, 12.0], ["M9", 430.0, 18.0], ["M9", 430.0, 36.0], ["M9", 430.0, 42.0],
  ["M9", 430.0, 48.0], ["M9", 430.0, 66.0], ["M9", 430.0, 72.0], ["M9", 430.0, 78.0], ["M9", 430.0, 96.0],
  ["M9", 430.0, 102.0], ["M9", 430.0, 108.0], ["M9", 430.0, 126.0], ["M9", 430.0, 132.0], ["M9", 430.0, 138.0],
  ["M9", 490.0, 6.0], ["M9", 490.0, 12.0], ["M9", 490.0, 18.0], ["M9", 490.0, 36.0], ["M9", 490.0, 42.0],
  ["M9", 490.0, 48.0], ["M9", 490.0, 66.0], ["M9", 490.0, 72.0], ["M9", 490.0, 78.0], ["M9", 490.0, 96.0],
  ["M9", 490.0, 102.0], ["M9", 490.0, 108.0], ["M9", 490.0, 126.0], ["M9", 490.0, 132.0], ["M9", 490.0, 138.0],
  ["M9", 550.0, 6.0], ["M9", 550.0, 12.0], ["M9", 550.0, 18.0], ["M9", 550.0, 36.0], ["M9", 550.0, 42.0],
  ["M9", 550.0, 48.0], ["M9", 550.0, 66.0], ["M9", 550.0, 72.0], ["M9", 550.0, 78.0], ["M9", 550.0, 96.0],
  ["M9", 550.0, 102.0], ["M9", 550.0, 108.0], ["M9", 550.0, 126.0], ["M9", 550.0, 132.0], ["M9", 550.0, 138.0],
]
sources.VSS = [
  ["M9", 40.0, 6.0], ["M9", 40.0, 12.0], ["M9", 40.0, 18.0], ["M9", 40.0, 36.0], ["M9", 40.0, 42.0],
  ["M9", 40.0, 48.0], ["M9", 40.0, 66.0], ["M9", 40.0, 72.0], ["M9", 40.0, 78.0], ["M9", 40.0, 96.0],
  ["M9", 40.0, 102.0], ["M9", 40.0, 108.0], ["M9", 40.0, 126.0], ["M9", 40.0, 132.0], ["M9", 40.0, 138.0],
  ["M9", 100.0, 6.0], ["M9", 100.0, 12.0], ["M9", 100.0, 18.0], ["M9", 100.0, 36.0], ["M9", 100.0, 42.0],
  ["M9", 100.0, 48.0], ["M9", 100.0, 66.0], ["M9", 100.0, 72.0], ["M9", 100.0, 78.0], ["M9", 100.0, 96.0],
  ["M9", 100.0, 102.0], ["M9", 100.0, 108.0], ["M9", 100.0, 126.0], ["M9", 100.0, 132.0], ["M9", 100.0, 138.0],
  ["M9", 160.0, 6.0], ["M9", 160.0, 12.0], ["M9", 160.0, 18.0], ["M9", 160.0, 36.0], ["M9", 160.0, 42.0],
  ["M9", 160.0, 48.0], ["M9", 160.0, 66.0], ["M9", 160.0, 72.0], ["M9", 160.0, 78.0], ["M9", 160.0, 96.0],
  ["M9", 160.0, 102.0], ["M9", 160.0, 108.0], ["M9", 160.0, 126.0], ["M9", 160.0, 132.0], ["M9", 160.0, 138.0],
  ["M9", 220.0, 6.0], ["M9", 220.0, 12.0], ["M9", 220.0, 18.0], ["M9", 220.0, 36.0], ["M9", 220.0, 42.0],
  ["M9", 220.0, 48.0], ["M9", 220.0, 66.0], ["M9", 220.0, 72.0], ["M9", 220.0, 78.0], ["M9", 220.0, 96.0],
  ["M9", 220.0, 102.0], ["M9", 220.0, 108.0], ["M9", 220.0, 126.0], ["M9", 220.0, 132.0], ["M9", 220.0, 138.0],
  ["M9", 280.0, 6.0], ["M9", 280.0, 12.0], ["M9", 280.0, 18.0], ["M9", 280.0, 36.0], ["M9", 280.0, 42.0],
  ["M9", 280.0, 48.0], ["M9", 280.0, 66.0], ["M9", 280.0, 72.0], ["M9", 280.0, 78.0], ["M9", 280.0, 96.0],
  ["M9", 280.0, 102.0], ["M9", 280.0, 108.0], ["M9", 280.0, 126.0], ["M9", 280.0, 132.0], ["M9", 280.0, 138.0],
  ["M9", 340.0, 6.0], ["M9", 340.0, 12.0], ["M9", 340.0, 18.0], ["M9", 340.0, 36.0], ["M9", 340.0, 42.0],
  ["M9", 340.0, 48.0], ["M9", 340.0, 66.0], ["M9", 340.0, 72.0], ["M9", 340.0, 78.0], ["M9", 340.0, 96.0],
  ["M9", 340.0, 102.0], ["M9", 340.0, 108.0], ["M9", 340.0, 126.0], ["M9", 340.0, 132.0], ["M9", 340.0, 138.0],
  ["M9", 400.0, 6.0], ["M9", 400.0, 12.0], ["M9", 400.0, 18.0], ["M9", 400.0, 36.0], ["M9", 400.0, 42.0],
  ["M9", 400.0, 48.0], ["M9", 400.0, 66.0], ["M9", 400.0, 72.0], ["M9", 400.0, 78.0], ["M9", 400.0, 96.0],
  ["M9", 400.0, 102.0], ["M9", 400.0, 108.0], ["M9", 400.0, 126.0], ["M9", 400.0, 132.0], ["M9", 400.0, 138.0],
  ["M9", 460.0, 6.0], ["M9", 460.0, 12.0], ["M9", 460.0, 18.0], ["M9", 460.0, 36.0], ["M9", 460.0, 42.0],
  ["M9", 460.0, 48.0], ["M9", 460.0, 66.0], ["M9", 460.0, 72.0], ["M9", 460.0, 78.0], ["M9", 460.0, 96.0],
  ["M9", 460.0, 102.0], ["M9", 460.0, 108.0], ["M9", 460.0, 126.0], ["M9", 460.0, 132.0], ["M9", 460.0, 138.0],
  ["M9", 520.0, 6.0], ["M9", 520.0, 12.0], ["M9", 520.0, 18.0], ["M9", 520.0, 36.0], ["M9", 520.0, 42.0],
  ["M9", 520.0, 48.0], ["M9", 520.0, 66.0], ["M9", 520.0, 72.0], ["M9", 520.0, 78.0], ["M9", 520.0, 96.0],
  ["M9", 520.0, 102.0], ["M9", 520.0, 108.0], ["M9", 520.0, 126.0], ["M9", 520.0, 132.0], ["M9", 520.0, 138.0],
]
