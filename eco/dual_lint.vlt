// Lint waivers of the dual revision, the base's own findings
`verilator_config

// Scan chains are stitched at layout
lint_off -rule UNUSEDSIGNAL -file "*/mataura_imd.sv" -match "*'scan_in'*"

// The package names every partition code of the interface
lint_off -rule UNUSEDPARAM -file "*/imd_pkg.sv" -match "*'PART_*"
