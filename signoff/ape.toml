# ============================================================================
# ape.toml
# Sign-off configuration of the 1,066 MHz base
# ============================================================================

include = ["signoff/ape.limits.toml", "signoff/ape_block.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/ape/synth/ape.v"
odb   = "build/ape/final/ape.odb"
gds   = "build/ape/final/ape.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ape_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ape_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Core outline at RTL freeze (Design Specification, section 6.1)
[[goal]]
figure = "core_area_um2"
min    = 39435
max    = 39436

[[fault]]
name    = "pin_on_wrong_edge"
build   = "openroad -no_init -no_splash -exit scripts/faults/pin_to_south.tcl"
command = "make check-floorplan"
says    = "axi_arvalid on the south edge"
needs   = ["build/ape/place/ape.odb", "build/ape/floorplan/ape.odb"]

[[fault]]
name    = "cut_scan_chain"
build   = "openroad -no_init -no_splash -exit scripts/faults/cut_chain.tcl"
command = "make check-scan"
says    = "fail to shift"
needs   = ["build/ape/place/ape.odb", "build/ape/place/reports/scan_chains.rpt"]

[[fault]]
name    = "skid_valid_reset"
patch   = "scripts/faults/skid_valid_reset.patch"
command = "make check-reset-x"
says    = "CHECK reset-x FAIL"
needs   = ["build/ape/synth/ape.v"]

[[fault]]
name    = "shift_scan_en_port"
patch   = "scripts/faults/shift_scan_en_port.patch"
command = "make check-clocked"
says    = "CHECK clocked FAIL"
needs   = ["build/ape/place/ape.odb"]
