# Drops the TopMetal1 straps of VSS; the IR feed point generator must refuse the DEF.
/^ *- VSS /,/;$/{/TopMetal1 [0-9]* + SHAPE STRIPE/d
}
