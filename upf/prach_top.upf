# ----------------------------------------------------------------------------
# prach_top.upf  Power domains and partition isolation of prach_top
# ----------------------------------------------------------------------------
# OpenROAD reads this file as it stands (read_upf). The supply network, the
# supply sets and the power states are in prach_top_supply.upf, which is read
# after this file: OpenROAD's read_upf has no supply commands.

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
set partitions {u_corr0 u_corr1 u_corr2 u_corr3 u_corr4 u_corr5 u_corr6 u_corr7}

create_power_domain PD_TOP   -elements {.}
create_power_domain PD_PRACH -elements $partitions

# Both rails have the same nominal voltage (0.63 V at SS, 0.77 V at FF).
set_domain_voltage -domain PD_TOP   -voltage 0.70
set_domain_voltage -domain PD_PRACH -voltage 0.70

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------
# The library has no isolation cell. Every partition output already passes a
# plain AND2x2 gate in the top (prach_clamp), whose second input is
# clamp_enable, so the clamps sit in the parent domain and give 0 while
# clamp_enable is low. clamp_enable comes from an always-on register in the
# clk domain and is held high by test_mode. Timing repair may size a clamp or
# swap its threshold voltage, so every two-input AND that the flow may use is
# listed.
set_isolation ISO_PRACH \
    -domain           PD_PRACH \
    -applies_to       outputs \
    -clamp_value      0 \
    -isolation_signal clamp_enable \
    -isolation_sense  low \
    -location         parent

use_interface_cell ISO_PRACH_AND \
    -domain    PD_PRACH \
    -strategy  ISO_PRACH \
    -lib_cells {AND2x2_ASAP7_75t_R  AND2x4_ASAP7_75t_R  AND2x6_ASAP7_75t_R
                AND2x2_ASAP7_75t_L  AND2x4_ASAP7_75t_L  AND2x6_ASAP7_75t_L
                AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Level shifting
# ----------------------------------------------------------------------------
set_level_shifter LS_PRACH \
    -domain     PD_PRACH \
    -applies_to both \
    -no_shift
