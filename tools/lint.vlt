// ----------------------------------------------------------------------------
// lint.vlt  Lint waivers for the kit's simulation models
// ----------------------------------------------------------------------------
`verilator_config

// The kit's cell and SRAM models are read only to resolve instances; their
// own style is not the project's to lint.
lint_off -file "*/libs.ref/*"

// Assertions read the synchronized reset in 'disable iff', which the linter
// takes for a synchronous use of an asynchronous reset.
lint_off -rule SYNCASYNCNET -file "*rtl/*"
