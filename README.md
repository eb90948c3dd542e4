# Zeballos-CWE

Zeballos-CWE is the noise-decorrelation and SNR-combining weight engine of a
16-coil MRI receive processor. During the noise prescan it accumulates the coil
noise covariance, factors it with a complex Cholesky decomposition and inverts
the factor; during imaging it whitens every pixel's coil sensitivities and sends
the SNR-optimal weights to the combiner. It is one flat block, `zeballos_cwe`,
in IHP SG13G2 at 136 MHz with 16 SRAM macros.

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review findings with their tests in
`doc/design_review.rst`.

## Status

Work in progress: RTL, model and testbench are being brought up. Figures will
appear here with the run and commit that made them.

## Tools

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what is missing and runs this command.
