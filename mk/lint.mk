RTL_SOURCES = rtl/normalizer_pkg.sv $(filter-out rtl/normalizer_pkg.sv,$(sort $(wildcard rtl/*.sv)))
