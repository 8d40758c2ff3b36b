# Leaves the SRAMs' array supply pins off VDD; the flow check must refuse the layout.
/^ *- VDD ( PIN VDD )/s/ ( \* VDDARRAY! )//
