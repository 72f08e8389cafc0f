`make_sequences.py FOLDER` generates the four progressive 8-bit 4:2:2 sequences (YUV4MPEG2, 320 x 180, 40 frames at 60 Hz) of the deinterlacer quality run: a static detailed picture, a pan of it at 3 pixels a frame, a rotating thin line and an edge that moves in chroma only.
