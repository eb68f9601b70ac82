"""The 32-bit block status word."""
from dataclasses import dataclass

NOT_CUT = 256
MAX_STALL_STEPS = 7
MAX_FLIPS = 4095


@dataclass(frozen=True)
class Status:
    success: bool = False
    cut: bool = False
    incomplete: bool = False
    no_progress: bool = False
    half_iterations: int = 0
    stall_steps: int = 0
    cut_index: int = NOT_CUT
    flips: int = 0

    def word(self):
        return (int(self.success)
                | int(self.cut) << 1
                | int(self.incomplete) << 2
                | int(self.no_progress) << 3
                | (self.half_iterations & 0xF) << 4
                | min(self.stall_steps, MAX_STALL_STEPS) << 8
                | (self.cut_index & 0x1FF) << 11
                | min(self.flips, MAX_FLIPS) << 20)

    @classmethod
    def from_word(cls, word):
        return cls(success=bool(word & 1),
                   cut=bool(word >> 1 & 1),
                   incomplete=bool(word >> 2 & 1),
                   no_progress=bool(word >> 3 & 1),
                   half_iterations=word >> 4 & 0xF,
                   stall_steps=word >> 8 & 0x7,
                   cut_index=word >> 11 & 0x1FF,
                   flips=word >> 20 & 0xFFF)
