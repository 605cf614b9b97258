# Pyrope-PREC reference model

from .arithmetic import antenna_sums, precode_sample, round_sat16, round_shift, saturate
from .block_float import block_bytes, compress, exponent, mantissa
from .events import EVENTS, NAMES, error_bits
from .precoder import Result, StreamError, WeightSet, run, window_blocks
from .section import OutputBeat, header_bytes, section_beats, section_bytes
from .streams import Descriptor, InputBeat, packet, grid_layers, grid_word, weight_layers, weight_word
