from .engine import Normalizer, Result, run_text
from .formats import lane_of, window_bytes, window_charge
from .host import Host
from .stimulus import parse
