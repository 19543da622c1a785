RTL_PACKAGES := rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv \
  $(filter-out rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv,$(sort $(wildcard rtl/pkg/*.sv)))
RTL_SOURCES := $(RTL_PACKAGES) \
  $(sort $(wildcard rtl/wrap/*.sv rtl/link/*.sv rtl/slice/*.sv rtl/core/*.sv rtl/mem/*.sv \
    rtl/consumer/*.sv rtl/trace/*.sv rtl/top/*.sv))
