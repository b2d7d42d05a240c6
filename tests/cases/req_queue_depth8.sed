s/^\(    parameter int REQ_QUEUE_DEPTH = \)[0-9]*$/\18/
