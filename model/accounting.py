from dataclasses import dataclass, field

from fields import BANK_GROUPS, LEVELS, job_fields


class AccountingError(Exception):
    pass


@dataclass
class Run:
    """Consecutive jobs of one level in one queue with one node address.

    Only the first job of a run can't be merged, because the candidate in front of it differs. Each
    later job is either merged into the waiting candidate or queued behind it, so a run of n jobs gives
    between 1 and n checks, and the run is covered when its last check is presented no earlier than
    its last job was accepted.
    """

    job: int
    order: int
    jobs: int = 0
    last_accept: int = -1
    checks: int = 0
    last_check: int = -1

    def covered(self):
        return self.checks >= 1 and self.last_check >= self.last_accept


@dataclass
class QueueLevel:
    runs: list = field(default_factory=list)
    current: int = -1


class MergeAccounting:
    """Merge rules of the bank-group queues, checked on what is seen at the ports.

    Jobs are added in queue order when their demand is accepted, and checks as they are first presented.
    """

    def __init__(self):
        self.lanes = [[QueueLevel() for _ in range(LEVELS)] for _ in range(BANK_GROUPS)]
        self.created = [0] * BANK_GROUPS
        self.started = [0] * BANK_GROUPS
        self.jobs = 0
        self.checks = 0

    def add_job(self, job, accepted):
        fields = job_fields(job)
        lane = self.lanes[fields["bank_group"]][fields["level"]]
        if not lane.runs or lane.runs[-1].job != job:
            lane.runs.append(Run(job, self.created[fields["bank_group"]]))
            self.created[fields["bank_group"]] += 1
        run = lane.runs[-1]
        run.jobs += 1
        run.last_accept = accepted
        self.jobs += 1

    def add_check(self, job, presented):
        fields = job_fields(job)
        group = fields["bank_group"]
        lane = self.lanes[group][fields["level"]]
        if lane.current >= 0:
            run = lane.runs[lane.current]
            if run.job == job and run.checks < run.jobs:
                run.checks += 1
                run.last_check = presented
                self.checks += 1
                return
        following = lane.current + 1
        if following >= len(lane.runs) or lane.runs[following].job != job:
            raise AccountingError(f"check {job:#016x} at {presented} matches no waiting job of queue {group}")
        if lane.current >= 0 and not lane.runs[lane.current].covered():
            raise AccountingError(f"queue {group}: job {lane.runs[lane.current].job:#016x} accepted after its last check")
        run = lane.runs[following]
        if run.order != self.started[group]:
            raise AccountingError(f"check {job:#016x} at {presented} overtakes an older job of queue {group}")
        self.started[group] += 1
        lane.current = following
        run.checks = 1
        run.last_check = presented
        self.checks += 1

    def merges(self):
        return self.jobs - self.checks

    def finish(self):
        for group in range(BANK_GROUPS):
            for level in range(LEVELS):
                lane = self.lanes[group][level]
                if lane.current != len(lane.runs) - 1:
                    raise AccountingError(f"queue {group} level {level}: jobs never checked")
                if lane.runs and not lane.runs[-1].covered():
                    raise AccountingError(f"queue {group} level {level}: job accepted after its last check")


@dataclass
class RunRecord:
    """A run of one queue as the bound on STALL_COUNT sees it: reservation bit and edges."""

    reservation_bit: int
    first_accept: int
    first_check: int = -1
    last_check: int = -1


def stall_bound(runs, reservations, slice_entries=4):
    """Most cycles that STALL_COUNT can count.

    runs holds, per queue, its runs in queue order. reservations holds (k, vector) for the registered
    reservation vector of each cycle k, without the bits that the block takes as clear under the
    reservation limit (ReservationLimit.edge gives it). The head of a queue in cycle k belongs to a run with a check
    presented after edge k + 1. Older runs that have not started hold a granted job in an output slice,
    at most one per port, so the head's run is a started run or one of the first slice_entries + 1 runs
    that have not started. The specification gives neither the cycle in which a job reaches its head nor
    a way to see a port's second slice entry, so a cycle with such a run of a reserved bank may or may
    not count, and the exact count is not known at the ports.
    """
    count = 0
    for k, vector in reservations:
        possible = False
        for queue in runs:
            unstarted = 0
            for run in queue:
                if unstarted > slice_entries or possible:
                    break
                if run.first_accept > k:
                    break
                if 0 <= run.last_check < k + 2:
                    continue
                if run.first_check < 0 or run.first_check >= k + 2:
                    unstarted += 1
                if vector >> run.reservation_bit & 1:
                    possible = True
        count += possible
    return count
