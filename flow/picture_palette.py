# ============================================================================
# picture_palette.py -- layout picture reduced to an 8-bit palette
# ============================================================================

import pya

picture = pya.QImage(picture_file)
picture = picture.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not picture.save(picture_file):
    raise RuntimeError("cannot write " + picture_file)
