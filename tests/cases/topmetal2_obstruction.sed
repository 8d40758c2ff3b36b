# Copies the abstract's TopMetal1 obstruction onto TopMetal2; the abstract trial must refuse the result.
/^  OBS$/,/^  END$/{
/^ *LAYER TopMetal1 ;$/{
N
p
s/TopMetal1/TopMetal2/
}
}
