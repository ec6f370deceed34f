from collections import deque

RESOURCES = 32

FREE = 0
ALLOCATED = 1
ACTIVE = 2

EVENT_ALLOCATION = 0
EVENT_RESULT_DROPPED = 1
EVENT_HEADER_DROPPED = 2
EVENT_MISMATCH = 3
EVENT_RELEASE = 4
EVENT_OVERFLOW = 5
EVENT_SLOT_LOST = 6
EVENT_NOT_ALLOCATED = 7
EVENT_COMMIT = 8

COUNTER_MAX = 0xFFFF


class ResourceManager:
    """Slot-level model. Boundaries are counted from power-up.

    A resource released at boundary n, or by a reset after boundary n, can be
    allocated again from boundary n + guard on.
    """

    def __init__(self):
        self.boundary = 0
        self.reset()

    def reset(self):
        self.pool = deque((resource, self.boundary) for resource in range(RESOURCES))
        self.granting = set()
        self.state = [FREE] * RESOURCES
        self.ernti = [0] * RESOURCES
        self.timer = [0] * RESOURCES
        self.mismatch = [0] * RESOURCES
        self.counters = {"header": 0, "result": 0, "lost": 0, "alloc": 0}
        self.events = 0
        self.last_det = 0

    def _count(self, name, event):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)
        self.events |= 1 << event

    def held(self):
        return sum(1 for state in self.state if state != FREE)

    def slot_boundary(self, timeout):
        self.boundary += 1
        released = []
        for resource in range(RESOURCES):
            if self.state[resource] == FREE:
                continue
            self.timer[resource] += 1
            if self.timer[resource] >= timeout:
                released.append(resource)
        for resource in released:
            self.state[resource] = FREE
            self.pool.append((resource, self.boundary))
            self.events |= 1 << EVENT_RELEASE
        return released

    def result(self, signature, delay, guard, queue_room=True):
        """Returns the allocated resource, or None when not allocated."""
        if not self.pool:
            # Every resource is held
            self._count("alloc", EVENT_NOT_ALLOCATED)
            return None
        head, released_at = self.pool[0]
        # A head whose grant request still waits is not allocated again
        if self.boundary - released_at < guard or not queue_room or head in self.granting:
            self._count("alloc", EVENT_NOT_ALLOCATED)
            return None
        self.pool.popleft()
        self.state[head] = ALLOCATED
        self.timer[head] = 0
        self.mismatch[head] = 0
        self.events |= 1 << EVENT_ALLOCATION
        self.last_det = (1 << 31) | (signature << 16) | (delay << 8) | head
        return head

    def drop_result(self):
        self._count("result", EVENT_RESULT_DROPPED)

    def slot_lost(self):
        self._count("lost", EVENT_SLOT_LOST)

    def header(self, resource, ernti):
        """Returns the grant data, or None."""
        if self.state[resource] == FREE:
            self._count("header", EVENT_HEADER_DROPPED)
            return None
        if self.state[resource] == ALLOCATED:
            self.state[resource] = ACTIVE
            self.ernti[resource] = ernti
            self.timer[resource] = 0
            return (resource << 16) | ernti
        if ernti == self.ernti[resource]:
            self.timer[resource] = 0
        else:
            self.mismatch[resource] = 1
            self.events |= 1 << EVENT_MISMATCH
        return None

    def mismatch_word(self):
        return sum(flag << resource for resource, flag in enumerate(self.mismatch))

    def held_mask(self):
        return sum(1 << resource for resource in range(RESOURCES) if self.state[resource] != FREE)
