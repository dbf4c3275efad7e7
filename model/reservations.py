from fields import BANK_BITS

LIMIT = 16


class ReservationLimit:
    """The reservation limit as the block holds it, one rising edge of core_clk at a time.

    Each bit of bank_resv has a count of the edges at which it was sampled high since the last edge at
    which dmd_ready was high. A sample that finds its count at LIMIT is taken as clear and sets
    STATUS.reservation_override.
    """

    def __init__(self):
        self.counts = [0] * BANK_BITS

    def reset(self):
        """A core reset: every count returns to zero."""
        self.counts = [0] * BANK_BITS

    def edge(self, ready, pins):
        """dmd_ready and bank_resv at one edge; returns the registered vector and the override event."""
        if ready:
            self.counts = [0] * BANK_BITS
            return pins, False
        honoured = pins
        for bit in range(BANK_BITS):
            if not pins >> bit & 1:
                continue
            if self.counts[bit] >= LIMIT:
                honoured &= ~(1 << bit)
            else:
                self.counts[bit] += 1
        return honoured, honoured != pins

    def run(self, samples):
        """Registered vectors and override events of a list of (ready, pins)."""
        return [self.edge(ready, pins) for ready, pins in samples]
