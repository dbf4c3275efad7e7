from fields import demand_jobs


class DemandPath:
    """Jobs of accepted demands, each derived from the bases in force at its acceptance.

    Software may rewrite the bases while a demand accepted earlier still waits in the block, so the jobs
    are fixed when the demand is accepted, never when it leaves the input slice.
    """

    def __init__(self, registers):
        self.registers = registers
        self.jobs = []

    def accept(self, line):
        if not self.registers.enabled:
            raise ValueError(f"demand for line {line:#x} accepted while CONTROL.enable is clear")
        jobs = demand_jobs(line, self.registers.bases())
        self.jobs.append(jobs)
        return jobs
