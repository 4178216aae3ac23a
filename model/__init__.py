# =============================================================================
# __init__.py  Bit-true reference model of Anguilla-DAS
# =============================================================================

from .anguilla import Chip, PulseResult, ADDRESSES, RESET_VALUES
from .grouping import Event, Run, OPEN, CONFIRM, UPDATE, CLOSE
