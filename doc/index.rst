.. ----------------------------------------------------------------------
.. index.rst : contents of the seim_asr documents
.. ----------------------------------------------------------------------

==================
seim_asr Documents
==================

The seim_asr block resolves PASIDs and virtual addresses for the chiplet's
coherent accelerator. Its documents are listed below.

=================================  ==========================================================
Document                           Contents
=================================  ==========================================================
`seim_asr Specification`_          design, pipeline, memories, tracker, invalidation,
                                   clocking, resets, scan, floorplan, sizes and margins,
                                   protocol-model findings, cell list, constraints and
                                   sign-off
`seim_asr Interface`_              ports, word layouts, commands, the outcome of every
                                   transfer and of requests that meet, resets of each domain
`seim_asr Integration`_            views, port budgets, resets, scan, supply bumps and IR
                                   drop, routing layers, notch pin order, cell list and
                                   estimates, for the chiplet
`seim_asr Design Review`_          review findings with their fixes and the tests or runs
                                   that cover them
`seim_asr Test Plan`_              testbench runs, their checks and the review cases they
                                   cover
`Throughput and latency`_          throughput and hit latency of the reference model at 95%
                                   hits
`Protocol Models`_                 model-checked ordering of fill, replay, retry and
                                   invalidation
`Runs`_                            table of the runs that decided something, each with its
                                   record
=================================  ==========================================================

.. _seim_asr Specification: spec.rst
.. _seim_asr Interface: interface.rst
.. _seim_asr Integration: integration.rst
.. _seim_asr Design Review: design_review.rst
.. _seim_asr Test Plan: test_plan.rst
.. _Throughput and latency: throughput.rst
.. _Protocol Models: protocol_models.rst
.. _Runs: ../runs/runs.rst
